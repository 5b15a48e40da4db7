Imlay-FRR design review
=======================

The plan of Imlay-FRR was reviewed against its requirements before design work
began, by reading alone. Concrete cases were worked through normal operation,
limits, errors and mode changes, and through the area, pin, timing, clock,
hold and IR budgets. Only faults that could be shown with a failing case were
kept. Findings R1 to R11 came from that review and R12 to R17 from a second
reading of the fixed plan. D1 to D5 are the findings of the review of the
drain of release 1.1, made before its design work. D6 to D10 came from a
reading of its RTL change and from a simulation of the command handshake
that the change uses. P1 to P3 are the findings of the review of release
1.2's clock gating of the counter RAMs, made before its layout work. S1 to
S7 are the findings of the review of release 1.3, the power window and lane
revision B, made before its design work. T1 and T2 came from simulations of
release 1.2's sources with reset pulses that hold no edge of their clock. Every fix is part of *Imlay-FRR
specification* and *Imlay-FRR interface*.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 19 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - R1
     - With the counter read at t and written at t + 2, events to port 5 at t
       and t + 2 meet on one edge. The second reads the old word, so one packet
       and its bytes are lost whenever one header falls between two repaired
       ones.
     - Serious
     - Read at t, write at t + 1, and forward the sum to a same-port event in
       the next cycle. The own RAM model returns the old word on a read during
       a write to the same address.
     - Bench case with same-port events 1, 2 and 3 cycles apart and a burst to
       one port, counts compared with the reference model
     - Passes in the bench run ``counters``, which also reads all 256 counts.
   * - R2
     - The repair list held no egress port or next hop, so a repaired header
       left on the failed port.
     - Serious
     - The list carries a backup port and next hop in the spare bits of its
       second half. The event counts against the failed port.
     - Bench case with port 5 down and backup port 9, and a random run in which
       no repaired output names its failed port
     - Passes in the bench runs ``repair`` and ``workload``.
   * - R3
     - A list written as two halves by two commands 80 to 150 ns apart lets 90
       to 160 headers per lane leave with the new address and the old segment
       routing header or count.
     - Serious
     - The whole 256-bit list is staged and both halves are written in one
       bubble. Software writes a spare entry and then repoints.
     - Full-rate bench run that rewrites a list in use while its port is down
     - Passes in the bench run ``repair``.
   * - R4
     - An APB reset during a pending write, then a new command in the first
       access after it, takes the old acknowledge as its own. The new write
       never reaches a lane, yet status shows done. Commands were also
       accepted during a core reset.
     - Serious
     - The core's reset state crosses to the APB side, and commands get
       ``apb_slverr`` during a core reset. After its own reset the APB side
       stays busy until the engine is idle (see R15 and R16).
     - Bench runs with each reset alone, during a pending repair-list write and
       during a counter read, each followed by a command in the first APB cycle
       after release
     - Passes in the bench runs ``apb_reset_write``, ``apb_reset_read``,
       ``core_reset_write`` and ``core_reset_read``.
   * - R5
     - Group, member and one repair table in one column stack 210 um in a
       180 um outline. Two 256x128 take 168 um, or 198 um with the default
       10 um halos.
     - Serious
     - Two columns, group and member tables at the north, repair tables level
       at the south. Halos of 2 um, outline at least 176 um tall, or the three
       256x128 in a band.
     - Floorplan run with ``check_placement``, the CI floorplan check and
       ``signoff run --early``
     - The 54% outline is 165.5 um tall, so the band is used. The floorplan
       check and ``signoff run --early`` pass on the placed lane (run record
       *frr_lane placement at 0.941 ns*).
   * - R6
     - Hold was planned at FF only, but it must also hold at SS.
     - Minor
     - Hold at SS with maximum RC and at FF with minimum RC, in both modes, with
       repair at both corners.
     - ``signoff`` slack items for hold at both corners in ``func`` and
       ``shift``
     - Both levels repair hold at SS and FF, with a 12 ps margin at global
       route. The lane's whole sign-off run passes hold in ``func`` and
       ``shift`` at SS (+17 ps), TT (+12 ps) and FF (+6 ps) (run record
       *frr_lane second route and whole sign-off run*). The routed top holds
       hold at SS (+13 ps) and FF (+4 ps) in its final report, and the
       first whole top run passed every hold item (record *imlay_frr on the
       signed-off lane and its first whole sign-off runs*).
   * - R7
     - The kit's ``fakeregfile_64x64`` model is single-port while its LEF and
       Liberty are two-port, and every kit model ORs a write into the old word.
       A slot rewritten from port 5 to port 2 reads back port 7.
     - Minor
     - Each memory wrapper has its own model written from the Liberty pins,
       with a plain overwrite and a defined read-during-write result.
     - Write-over check per wrapper (write 5, then 2, expect 2) on RTL and
       netlist
     - Passes on RTL in the bench runs ``repair`` and ``counters``, and in
       sign-off's gate-level runs of the whole bench on the lane's synthesized
       and final netlists, from three random starts and from all ones.
   * - R8
     - The counter RAMs start random and nothing clears them. From all ones, one
       repaired header reads back 0.
     - Minor
     - A valid bit per counter word, cleared by a core reset and a clear
       command. A word whose bit is clear reads as zero.
     - Counter reads after reset and after one event, in gate simulation from
       random and all-ones starts
     - Passes on RTL in the bench run ``counters``. The top's gate-level runs of
       the whole bench on its synthesized and final netlists, from three
       random starts and from all ones, pass in the first whole top run.
   * - R9
     - After a core reset the liveness vector started from a constant. Started
       with every port up, headers to a down port went unrepaired for up to
       2,047 cycles, about 2,000 headers per lane. Started with every port
       down, every header was repaired for up to 10,239 cycles.
     - Minor
     - The vector is loaded once from the synchronized lines after release.
     - Bench run with ports up and down held through a core reset, checking the
       first headers after release
     - Passes in the bench run ``core_reset_live``.
   * - R10
     - The eight counter RAMs put about 1.9 W/mm2 into the west arm. A 50 um
       bump pitch gives about 1.5% drop, over the top's 1.2% share.
     - Minor
     - Bumps over the west arm at most 40 um apart.
     - ``signoff`` IR check at the top with the bump array as sources
     - Bumps are 32.4 um apart on each rail. With the grid over the counter
       RAMs redesigned for the arm's measured density (M5 straps at the RAM
       pins' pitch, M6 and M7 every 2.16 um, the mesh every 5.4 um), the top's
       IR run with the bumps as sources reads 1.176% on VDD and 0.806% on VSS
       (record *Clean build of both levels, and the boundary register swap*).
       Across both levels the sum is 1.397% against 2%.
   * - R11
     - The counter RAMs' 624 timed inputs need about 36 ps of hold each at FF,
       about 1,900 buffers, which with scan shift can reach the 10% hold-buffer
       limit.
     - Minor
     - The counter RAMs are clocked 30 to 40 ps early, as the partitions' SRAMs
       are.
     - The project's hold-buffer area script after hold repair, at each level
     - At the top, the routed ECO sizes the counter RAMs' tap chains on the
       extracted wires and a trim stage follows, and the flat clock report
       gives 30.6 to 36.7 ps of lead at SS. The top's hold buffers are 4.08%
       of cell area and the lane's 7.89%. The lane's member table leads by
       27.3 ps at SS in the same build, which is open (record *frr_lane
       memory clock lead on extracted wires*).

   * - R12
     - With port delays counted from the ideal edge, an output register clocked
       595 ps late with a 520 ps output delay needs 1,115 ps of a 911 ps
       period, before its clock to output. Budgets and insertion cannot both
       fit.
     - Serious
     - Port delays count from the mean clock arrival at the port registers, at
       every corner, and neighbours are clocked at that arrival. The
       integration notes state it.
     - The SDC, and the ``signoff`` clocks and sdc checks
     - The SDCs of both levels count from ``at_mean_arrival``. ``signoff run
       --early`` passes the lane's port budgets.
   * - R13
     - The core reset's asynchronous assertion reached synchronous-reset
       registers untimed. Some took it one edge before others, so a lane could
       write a table with a cleared address or enable.
     - Serious
     - Two plain ``clk`` flops after the synchronizer, and two ``apb_clk``
       flops in the APB domain, so assertion is timed.
     - Timing of the reset paths, and a bench run with a core reset during a
       table write
     - The bench run ``core_reset_write`` passes. The reset paths are timed at
       placement.
   * - R14
     - An event read just before a counter clear wrote back its old count plus
       one after the clear, or forwarded its sum across it.
     - Minor
     - A clear at cycle c discards events read before c. Events read at c or
       later count from zero, and no forwarded sum crosses the clear.
     - Bench case with back-to-back events to one port during a clear
     - Passes in the bench run ``counters``.
   * - R15
     - A core reset of 10 ``clk`` cycles during a busy command was reported as
       failed, but the core left reset, still saw the request and ran the
       command.
     - Serious
     - The core holds its reset flag until it sees the APB side's request low,
       and ignores requests meanwhile.
     - Bench case with a 10-cycle core reset during a busy command
     - Passes in the bench run ``core_reset_write``.
   * - R16
     - An APB reset dropped a write that some lanes already held. A new write
       then met a pending lane, which ignored it and answered with the old
       write's ``tw_done``, so the new write was lost and status showed done.
     - Serious
     - The engine finishes the write in every selected lane and goes idle
       without acknowledging. The APB side stays busy until then.
     - Bench case with an APB reset while lanes wait for a bubble, then a new
       write
     - Passes in the bench run ``apb_reset_write``, whose reset holds
       ``apb_clk`` edges. A pulse that holds none is T1, closed in release
       1.2.1.
   * - R17
     - A 64-bit count read over the 32-bit APB had no snapshot. A low half read
       as 0xFFFFFFFF before a carry gives a count 2^32 short.
     - Minor
     - One counter-read command captures both 64-bit counts and the liveness
       vector in one ``clk`` cycle into holding registers.
     - Bench case reading a count while its low half carries
     - Passes in the bench run ``carry``.

   * - D1
     - Port 9 is drained. A one-cycle ``rst_n`` pulse clears the mask, the
       monitor reloads port 9 as up, and every lane sends its headers to port
       9 again. Nothing in ``STATUS`` shows it, because a reset that short
       need not reach the core reset bit. The link is then pulled, and the
       traffic of the down-debounce time is lost.
     - Serious
     - ``STATUS.DRAIN_VALID``, cleared by a core reset, set by a drain command
       and read through a two-flop synchronizer. Software that holds ports
       drained and reads it as 0 drains them again.
     - Core-reset-alone runs with port 9 drained, one with a one-cycle
       ``rst_n`` pulse and one with a long reset, checking ``DRAIN_VALID``,
       the mask words and the lanes' results before and after the new drain
     - Passes in the bench run
       ``core_reset_write,drain_core_reset,drain_short_core_reset`` (a
       one-cycle and a 40-cycle core reset with ports drained).
   * - D2
     - The mask's 64 registers behind a new clock gate on a frozen leaf are
       clocked about 200 ps after the leaf, near 670 ps at SS, beyond the
       595 ps insertion limit and the 100 ps skew limit.
     - Serious
     - The load enable is a multiplexer in front of each register, and no
       clock gate is added. The registers are spread over several existing
       leaves that clock the top's registers, and none goes on a counter
       RAM's early tap or a lane's H-tree leaf.
     - The clock report of the ECO'd top at SS and FF
     - Passes: the flow's clock report of the ECO'd top lists each new
       register beside its leaf (SS 471.7 to 534.1 ps, insertion 573.4 ps,
       skew 67.7 ps) in record *Drain ECO on the routed release 1.0 top*.
   * - D3
     - The fewest cells are plain flops. The scan-shift check compares the
       scan cells with the chain lengths, so 64 unscanned registers pass it
       and the top loses full scan.
     - Serious
     - Every new register is a scan flop, stitched by location into a chain
       of its own clock domain. The scan-shift check fails on any flop in the
       top's netlist that is not a scan flop.
     - Scan shift on the ECO'd top, and its failure on a netlist with one
       plain flop
     - Passes: scan shift on the ECO'd top (``make eco-scan-shift``); the
       planted plain flop fails it (``eco_scan_shift_plain_flop`` fault).
   * - D4
     - A sign-off configuration for the ECO that holds only the limits, the
       bumps, ``[frozen]`` and the goals names the design file of release
       1.0. The ``rtl`` check then fails on the boundary registers, whose
       input now carries the mask, the drain runs and their mutants never
       run, the crossings check fails on the unlisted synchronizer, the lanes
       have no views and ``shift`` is not timed.
     - Serious
     - A whole configuration for ``imlay_frr-eco``, with its own design file
       listing the patched RTL and bench, both modes, every crossing
       including the mask's, the lane views, and the scan and allow entries.
     - The ECO's whole sign-off run
     - Passes: the whole run of ``imlay_frr-eco`` in the clean-checkout
       ``make signoff`` of commit 607313a gave SIGNOFF PASS with 32 checks,
       ``frozen``, ``rebuilt`` and ``goals`` among them (record *Release 1.1
       build from a clean checkout*).
   * - D5
     - The ECO'd top's SDC, written over ``handoff/imlay_frr/``, makes the 1.0
       top's ``rebuilt`` check fail, and one top's generated clock and budget
       reports overwrite the other's.
     - Minor
     - The ECO's views go to ``handoff/imlay_frr_eco/`` with ``rebuilt``
       entries in its own configuration, and the generated documents are
       named per design.
     - Whole runs of the 1.0 top and the ECO'd top in one ``make signoff``
     - Passes: one ``make signoff`` of commit 607313a ran the whole runs of
       both tops side by side on one build, and each gave SIGNOFF PASS
       with 32 checks, ``rebuilt`` and ``levels`` included (record
       *Release 1.1 build from a clean checkout*).
   * - D6
     - Port 9 is drained, and a second drain command moves the drain to port
       10. A ``DRAIN_LO`` read while that command is busy can sample the mask
       on the ``clk`` edge at which it changes and return 0x600 or 0x000,
       neither of which was written. The valid flag is already 1, so it does
       not qualify the change.
     - Minor
     - None in the logic, because the flag cannot mark a change made while
       it is set. The interface states that such a read returns a mix of the
       two masks and that the mask is read once busy is 0. The mask is listed
       as a crossing of scheme ``other``, whose reason states the direct read
       and when it can meet a change.
     - The ECO's crossings check with the mask listed, and bench reads of the
       mask after each drain command once busy reads 0
     - Passes: the bench part in ``registers,drain_registers``, and the
       crossings check in the ECO's whole run of the clean-checkout
       ``make signoff`` of commit 607313a, with the mask listed.
   * - D7
     - Opcode 5 has bit 2 set, which loads the mask in the dispatch cycle, and
       bits 1:0 at 1, which start a table write. Accepted, it would drain the
       ports set in ``TW_DATA0`` and ``TW_DATA1`` and write the staged word to
       the lanes in ``TW_LANES`` in one command. Opcode 6 would drain and read
       a counter, and 7 would drain and clear counts.
     - Minor
     - The APB block refuses opcodes 5 to 7 with ``apb_slverr``, and no
       command starts.
     - Bench case writing opcodes 5, 6 and 7, expecting ``apb_slverr`` and
       busy, done, failed, the mask, the tables and the counts unchanged
     - Passes in the bench run ``registers,drain_registers`` (opcodes 5,
       6 and 7, also with bits 31:3 set).
   * - D8
     - Software stages port 9 in ``TW_DATA0``, and an APB reset comes before
       the drain command's write completes. The staging words reset to 0, so
       the command loads an empty mask, which undrains all ports, and
       reports done with ``DRAIN_VALID`` at 1. Software that checks only
       these pulls port 9's link with its traffic still on it.
     - Serious
     - None in the logic, because the mask is taken from the staging words,
       which an APB reset clears. The interface's drain sequence compares
       ``DRAIN_LO`` and ``DRAIN_HI`` with the mask written after each drain
       command, and drains again on a difference.
     - APB-reset-alone run with the reset between the staging writes and the
       drain command, checking the mask words and the lanes' results
     - Passes in the bench run ``apb_reset_write,drain_apb_reset``, whose
       reset two cycles before the command's write leaves an empty mask
       with ``DRAIN_VALID`` at 1.
   * - D9
     - A core reset shorter than about two ``apb_clk`` cycles ends while a
       drain command's write is in its setup phase. The core reset bit does
       not read 1 yet, so the write is accepted. The APB side then sees the
       core's reset flag and reports the command failed, while the core,
       already out of reset with its flag cleared, runs it. The mask is
       loaded and ``DRAIN_VALID`` reads 1 with failed set. The handshake of
       release 1.0 does the same for all commands.
     - Minor
     - None in the logic, because the handshake is that of release 1.0. The
       interface states that such a command can be reported failed with the
       mask loaded, and its drain sequence judges a drain by ``DRAIN_VALID``
       and the mask words. Draining again is harmless, because a drain
       replaces the whole mask.
     - Core-reset-alone run with a short reset ending in the setup phase of a
       drain command's write and traffic in all four lanes, checking
       ``STATUS``, the mask words and the lanes' results, then the
       interface's drain sequence
     - Passes in the bench run
       ``core_reset_write,drain_core_reset,drain_short_core_reset``. With
       ``rst_n`` low for 8 ``clk`` cycles and rising 0.96 ns before the
       ``apb_clk`` edge that samples the setup phase, the drain is accepted
       and reported failed, with the mask loaded and ``DRAIN_VALID`` at 1.
       The core reset bit is 1 only in the write's access phase and the
       cycle after it, so the bench's ``STATUS`` reads, which start one idle
       cycle after the write, never show it. After a one-cycle reset the
       drain is reported done. The drain sequence then finds the mask in
       place at its first attempt, and every lane repairs the drained
       ports. The interface said only that the reset shows in ``STATUS``
       after the write, and that failed means a command cut short. Its
       commands section and its table of the drain at resets now say that
       such a command runs in full, can be reported failed, and that the
       core reset bit need not be seen. No mutant of sign-off's draw is
       caught by this case alone: the mutants check without it gave the
       same 53 verdicts. The bench's count books restart when ``rst_n``
       rises, yet after a one-cycle reset three results a lane still leave
       and the counters' reset discards their events. This case restarts
       its books once the core's reset has acted; the shared bench code
       keeps the limit, which the long reset after D1's one-cycle pulse
       hides.
   * - D10
     - Both releases give the same ``ID``. Release 1.0 takes opcode 4 as 0,
       with no effect and no error, so done keeps the last command's value
       and bit 4 of ``STATUS`` reads 0. Software that drains a port there and
       checks only done pulls the link of an undrained port.
     - Minor
     - None in the RTL, which keeps the ``ID`` of release 1.0. The interface
       states that release 1.1 is told by a read of ``DRAIN_LO`` that
       completes without ``apb_slverr``.
     - Register map case of release 1.1's bench, reading ``DRAIN_LO`` and
       ``DRAIN_HI`` without ``apb_slverr`` and refusing writes to them
     - Passes in the bench run ``registers,drain_registers``.
   * - P1
     - ``frr_clock_gate`` is an ICGx1. Driving a RAM clock pin (25 fF and a
       short wire) it gives 357 to 385 ps of rise transition at SS and 220
       to 237 ps at TT, so all 16 gated pins fail the 60 ps clock-pin slew
       at TT, the view's 227 ps maximum transition and the flow's 60 ps RAM
       pin limit at SS.
     - Serious
     - The RAM gates have a wrapper of their own (``frr_ram_clock_gate``,
       an ICGx2), and each gate drives one BUFx12f at its RAM's pin edge.
     - Slew of every RAM clock pin in the whole run and the clock report
     - Closed by the release 1.2 build (record *Release 1.2 build from a
       clean checkout*): the 16 RAM pins have 25.8 to 31.9 ps of slew at SS
       by the flow's clock report, the whole run's worst clock-pin slew is
       38.2 ps at TT, and its ``clocks`` and ``electrical`` checks pass.
   * - P2
     - No point of a RAM's tap chain is early enough for an ICGx1: the pins
       must arrive at 465 to 475 ps at SS, the gate adds about 185 ps, so
       its clock pin needs about 280 ps, while the earliest point after a
       chain's first buffer is about 310 ps, a lead of about 13 ps. ICGx1
       also slows 2.3 times from FF to SS against 1.75 for the chains, so a
       point holding 36 ps at SS gives about 50 ps at FF, and FF skew rises
       from 58 to about 83 ps.
     - Serious
     - With a BUFx12f behind it, an ICGx2 adds about 20 ps at SS. The gates
       take the clock one chain buffer before the old pin-edge buffer, each
       RAM's gates stand at a set fraction of the way to the pin edge, and a
       trim stage on the extracted wires gives a gate or its buffer its
       regular threshold twin where a pin's lead, judged in a flat run of
       both netlists, lies outside 30 to 40 ps.
     - Clock report of the release 1.2 top at SS and FF
     - Closed by the release 1.2 build: the project's clock report gives
       leads of 31.6 to 39.2 ps at SS and 23.1 to 28.3 ps at FF, within the
       40 ps RAM offset, and skew across both levels of 76.7 and 58.1 ps.
   * - P3
     - With a gate of about 70 ps, the pin-edge buffer's old net and one to
       three chain buffers ahead of it drive nothing, and under a goal of no
       cell removed eight dead chain tails switch every cycle.
     - Minor
     - The gate stage removes each RAM's pin-edge buffer and the chain
       buffer ahead of it (16 cells), listed under ``except`` in
       ``[frozen]``, and ``cells_removed`` is bound by 16.
     - The release 1.2 whole run (``frozen``, ``goals``) and the final
       netlist with no cell that drives nothing
     - Closed by the release 1.2 build's whole run: ``frozen`` and
       ``goals`` pass with 16 cells removed, and the final netlist's only
       cells that drive nothing are the tree builder's 145 dummy loads, as
       in release 1.1 (read from the release build's final database with a
       short OpenROAD script).

   * - S1
     - An ICG's 2.13 fF clock pin in place of a 0.52 to 0.98 fF tap adds 2.3
       to 3.2 fF to ``clknet_1_1_0_clk_regs``, so every flop below it, port
       registers included, arrives a few ps later, against the lane's 26.5 ps
       flop skew, +2.4 ps of flat hold at FF and the +1.8 ps hold budget
       margin, with no top step to repair it.
     - Serious
     - The gates hang below the existing taps and replace the drive buffers.
       The taps are sized by cell choice for the lead, and the release 1.3
       top has a hold repair step of its own.
     - Lane clock report and Liberty arcs of revision B against release
       1.0.1; flat timing and budgets of the release 1.3 top at FF
     - Closed by revision B's view reports and the release 1.3 top's own
       checks (records *Lane revision B* and *Release 1.3 top*): the flop
       mean moved +1.0 ps at SS and +0.5 ps at FF and the flop skew fell to
       25.4 ps, but the Liberty port arcs moved by up to 3.5 ps (8.5 ps on
       ``tw_data``), over the 1.5 ps bound written before routing. At the
       top, flat hold at FF is +2.0 ps inside a copy, +2.4 ps inside the top
       and at least +7.8 ps across the boundary, the least functional hold
       budget margin is +2.6 ps, and the repair step added 3 buffers.
   * - S2
     - The IR gain holds only at the workload's mix. In failover the repair
       tables are enabled in 63 of 64 cycles and the counter RAMs draw about
       45 mW again.
     - Serious
     - The windowed runs of the ungated designs (the release 1.0.1 lane, the
       release 1.1 top) bound the drop in that state.
     - Windowed study runs of the release 1.0.1 lane and the release 1.1 top
     - Closed by the study runs of record *Power and IR of the released
       designs in the throughput window*: lane 0.736% VDD and 0.872% VSS
       (VSS share missed), top 1.178% and 0.806%, sum 1.621% and 1.342%.
       The missed lane share is a limit of release 1.0.1's grid, listed in
       the README; revision B's grid patch is measured at the workload only.
   * - S3
     - A study top with the window but a released lane configuration counts
       152.3 mW of whole-run lanes, understating its power, drop and sum.
     - Serious
     - Each study top names the windowed lane study's report in its lane
       ``[[macro]]`` entry, and the lane study judges the GDS (``lvs``), so
       the top counts each lane at the study's power.
     - Study runs of the three tops and the sum across levels
     - Closed by the study runs: each top counts each lane at the lane
       study's 45.74 mW (note of the ``power`` check), and the sums use the
       lane study's drop.
   * - S4
     - An IR miss of revision B would end in one measurement, with no
       attempt, pending row or README statement.
     - Minor
     - Up to three attempts at the grid, then a pending row and a README
       statement.
     - Lane IR in the window after each attempt
     - Closed by revision B's runs (record *Lane revision B*): with the gates
       alone VSS was 0.836%, and the first attempt, VSS M5 straps at half
       pitch in the channel between the middle and right-hand memories, gave 0.581%
       (VDD 0.737%).
   * - S5
     - Dropped results (12.1%) with a down port would still read both tables.
     - Minor
     - The enable has ``stage5_slot_valid``.
     - Checker bench; power of revision B
     - Closed by the checker, which fails with the slot valid term dropped
       (``make lane-b-checker-spoiled``), and by revision B's whole run
       (40.88 mW in the window against 45.74 mW).
   * - S6
     - ``rep_bytes`` follows the stale micro-SID count while ``rep_valid`` is
       low, so a stuck-high enable mutant changes a port and survives at a
       release.
     - Minor
     - The interface defines ``rep_port`` and ``rep_bytes`` only while
       ``rep_valid`` is high, and the checker bench judges every table edge.
     - Mutants of revision B's whole run and its release run
     - Closed by revision B's whole run: 29 of 30 and 20 of 20 caught. With
       the design's own bench alone, as a release counts, the stuck-high
       term survives (29 of 30 and 18 of 20, within the bars), and only the
       checker catches it.
   * - S7
     - A checker judging edges against results fails at core reset, which
       takes away results of headers already read.
     - Minor
     - The checker rebuilds the enable from the stage valid bits, the slot
       valid bit, the liveness and the write, and judges each table edge
       against it in the cycle before, never against results.
     - Checker bench on the core reset runs
     - Closed: the checker passes every core reset run of revision B's and
       the release 1.3 top's benches (``make lane-b-test``, ``make
       top13-test``).
   * - T1
     - An APB reset pulse that holds no ``apb_clk`` edge falls between the
       setup and access edges of a table write's COMMAND write, which then
       completes. The busy flag loaded only the core's busy state during
       the two edges in reset, before it had crossed back, so ``STATUS``
       read busy 0 while the engine waited for a bubble. A counter read
       written then was acknowledged when the table write finished and
       returned the old capture, and a table write was reported done
       without being made.
     - Serious
     - The APB side keeps the request of the last two cycles, which sets
       the busy flag during the reset. The engine withdraws a command whose
       request fell and never acknowledges a later request for it.
     - Bench run ``apb_reset_pulse`` (seven pulse slots around the write,
       traffic in all four lanes)
     - Fails on release 1.2's sources (busy 0, a count of 950 against 1565
       to 1617) and passes on release 1.2.1's (``make reset-pulse-before``,
       ``make reset-test``). The engine's withdrawal is not reached from
       the ports while the busy flag holds.
   * - T2
     - A core reset pulse that holds no ``clk`` edge keeps the top's units
       in reset on two edges only. The lanes' reset comes one and two
       registers later, so the last result leaves a lane on the edge after
       the counters' reset has ended, and its repair event is counted into
       a cleared word (a count of 1 after the reset).
     - Minor
     - The counters' event register is held in reset by the lane's top
       register too, one edge longer than the rest of the counters.
     - Bench run ``core_reset_pulse`` (four offsets in the cycle, last
       results on six edges)
     - Fails on release 1.2's sources (1 packet in each lane) and passes on
       release 1.2.1's (``make reset-pulse-before``, ``make reset-test``).

Two points were noted without being faults. The multiplier stage was estimated
at about 840 ps of the 941 ps period in LVT, which is tight once scan flops and
routing are in, so the stage timing is checked at the first placement. The
partition's 0.8% share of the IR limit is generous against a block drop near
0.2%.

For the drain, two points were carried into the plan without being faults.
The ECO removes filler and decap before it places the new cells and fills
the free sites again. The top's worst VDD drop is 1.176% against its 1.2%
share, at a tap buffer of ``u_counters3``'s byte RAM (*Imlay-FRR integration
notes*, section "Power"). That point is in the west arm, which also holds the
command engine, so the ECO's IR run is read there first.
