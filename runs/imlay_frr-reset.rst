Reset mends on the routed release 1.2 top
=========================================

Release 1.2's top loses two cases of its reset rules when a reset pulse holds
no rising edge of its own clock. Both were shown in simulation of release
1.2's sources, and both are now runs of the bench tests/reset_pulse_tb.sv.

The faults
----------

**APB reset.** The busy flag that the APB side keeps over its reset
(``wait_engine``) was loaded during the reset from the synchronized engine
busy and acknowledge alone. A pulse between the setup and access edges of a
COMMAND write keeps the APB registers in reset on two edges only (A4 and A5
after a write that completes on A3), and the engine's busy state, raised a
few ``clk`` cycles after the request on A3, reaches the APB side's
synchronizer output only after A5. The flag therefore stayed 0, and
``STATUS`` read busy 0 while the engine waited for lane 0's next bubble. The
engine's finish state then acknowledged the next command's request, so a
counter read written meanwhile copied the holding registers of the earlier
capture. Run ``apb_reset_pulse`` on release 1.2's copy
(``make reset-pulse-before``)::

  mismatch: APB reset between A0 and A1: STATUS.busy while the engine may still run the earlier command: expected 1, got 0, at 3420.000 ns
  mismatch: lane 0 port 9 packet count: expected 1565 to 1617, got 950, at 3550.000 ns

**Core reset.** A pulse with no ``clk`` edge inside holds the top's units
in reset on two edges (E3 and E4 after a fall just past E0). The lanes'
reset comes one and two registers later, so a lane loads its last result on
E4, and the counters registered its repair event on E5, after their reset
had ended, into a word whose valid bit had just been cleared. Run
``core_reset_pulse`` on release 1.2's copy::

  mismatch: core reset 50 ps after E0, last results on E4: lane 0 port 9 count after the reset: expected 0 packets 0 bytes, got 1 packets 1206 bytes, at 11160.000 ns

The E4, E5 and E10 cases fail there in every lane; E1 to E3 pass on both
copies.

The mends
---------

``eco/reset.patch`` changes three files of release 1.2's copy:

- ``frr_apb_regs``: ``request_seen`` keeps the request of the last two
  ``apb_clk`` cycles. During a reset the busy flag loads it with the
  engine's busy and acknowledge, and after the reset it clears only when all
  of them read 0.
- ``frr_command_engine``: ``withdrawn`` is set when the synchronized request
  is low outside idle, and cleared in idle. The engine reads the request as
  low while it is set, so it never acknowledges a later request for the
  command it runs. This guard is not reached from the ports while the busy
  flag holds, because no new command is accepted until the engine is idle.
- ``frr_repair_counters``: the event register is also reset by the lane's
  top register ``lane_reset_n``, which is low one edge after the counters'
  own reset and as long.

On the mended copy both runs pass, and the locked bench passes its 12 runs
(``make reset-test``). Sign-off's function checks on the copy
(``make reset-function``, ``make reset-mutants``): bench 16 of 16 runs,
coverage 99.5% of lines and 99.3% of branches from the design's own bench,
mutants 29 of 30 and 20 of 20 with the extra benches, and 28 of 30 with the
design's own bench alone (one mutant is caught only by the RAM clock
checker's bench, as in release 1.2). No drawn mutant fell in the new logic.
The survivor is the counter adder's long carry, as in every release.

The cells
---------

``flow/imlay_frr_reset/mends.tcl`` adds the mends as cells to the routed
release 1.2 top, and ``flow/imlay_frr_reset/logic.tcl`` places them at the
centre of the cells they connect to with every other cell locked, hangs each
new register on the clock leaf of the register it follows, stitches it into
a chain of its clock after the nearest chain flop and gives the touched nets
new guides.

==========================  ==================================================
Mend                        Cells
==========================  ==================================================
APB busy flag               2 scan flops (``request_seen``), 3 INV, NAND3,
                            NAND2, AO21 (the old next state as one term)
Engine withdrawal           1 scan flop (``withdrawn``), 2 INV, AND2, NOR3,
                            NAND2 in front of the 3 loads of the
                            synchronized request
Counter event registers     INV and AND2 in each lane (8), on the reset
                            input of the AND that feeds the event register
==========================  ==================================================

Before the layout was built, the same procedure was applied in a scratch
session to release 1.2's synthesized netlist (with plain flops for the new
registers), and sign-off's gate simulation ran on the result: the locked
bench's 12 runs passed from three random starts and from all ones. The pulse
bench, built against that netlist with the same cell models, passed both
runs from two seeds. A Yosys equivalence proof of that netlist against the
mended RTL's synthesized netlist did not finish in 30 minutes over the whole
top and was stopped, so it proves nothing here; sign-off's ``rtl`` and
``equiv`` checks judge the routed result.

The logic stage on the routed release 1.2 top
---------------------------------------------

The development build rebuilt releases 1.0.1, 1.1 and 1.2 from an empty
folder at commits e253912 to a08a689, whose inputs of those stages are the
release commits' own. The rebuilt netlists of the release 1.0.1, 1.1 and 1.2
tops have the hashes of the hand-off manifest, and their func SDC files and
the lane's views equal the committed hand-off files. The lane (SIGNOFF PASS,
31 checks), the release 1.0.1 top (SIGNOFF PASS, 32 checks, with its own
checks) and revision B (SIGNOFF PASS) were signed off on this build.

The first logic stage on the release 1.2 top stopped at its first gate::

  Error: logic.tcl, 16 invalid command name "NULL"

Release 1.1's drain ECO had added an instance ``eco_apb_reset_n``, so odb's
create returned NULL for the new gate of the same name. The reset ECO's
gates and nets now take the prefix ``reset_eco_``, and a taken name stops
the stage with a plain message. The second run of the stage::

  Moved 5 loads of the synchronized request behind the withdrawal
  Added 22 cells, 3 of them registers, and changed the D input of 5 registers
  Stitched u_apb_regs.request_seen\[0\]_reg into chain 36 after u_apb_regs.engine_busy_sync_reg
  Stitched u_apb_regs.request_seen\[1\]_reg into chain 36 after u_apb_regs.readback\[4\]\[8\]_reg
  Stitched u_command_engine.withdrawn_reg into chain 34 after u_command_engine.opcode\[2\]_reg
  max displacement            1.7 u

The synchronized request has five loads in the routed top, against three in
the synthesized netlist of the scratch check, because release 1.1's gates
that capture opcode bit 2 read it too; every one of them reads the request
as the mended RTL's ``request_live``. Chain 34 grows from 813 to 814 flops
and chain 36 from 524 to 526. The registers hang on the leaves
``clknet_3_3__leaf_clock_tap_apb`` (both ``request_seen``) and
``clknet_leaf_17_clock_tap_lane0`` (``withdrawn``).

The first route
---------------

That first layout routed its touched nets with no rule marker in 1,309 s.
The repair stage's timing on the extracted wires, with scan enable free,
read a setup miss at SS that release 1.2's stage did not have::

  routed and extracted ECO, scan enable free, before repair
    SS setup worst -0.135 total -0.812

(release 1.2: -0.027 and -0.618, on shift paths). A timing run of the
routed database in the func mode, on wires estimated from placement, gave
the cause: lane 3's ``rep_valid`` reaches ``u_counters3.event_valid_reg``
through the old AND and the two new gates, and the NOR2x1 drove the long
wire to the register alone::

  469.7   786.5 ^ u_lane3/rep_valid (frr_lane)
  120.5  1060.6 ^ _20765_/Y (AND2x2_ASAP7_75t_R)
  104.8  1165.4 v reset_eco_event_valid3_b/Y (INVx1_ASAP7_75t_R)
  185.0  1350.4 ^ reset_eco_event_valid3_next/Y (NOR2x1_ASAP7_75t_R)   slew 338.1, 21.0 fF
   -34.9  slack (VIOLATED)

The counters sit in the west arm and lane 3 furthest east, so this path is
the longest of the four. The mend's gates no longer stand on it: the lane's
reset now joins the core reset on the AND's reset input (an INVx2 of the
boundary register's QN and an AND2x2 with the core reset net the AND read
before), so the path from the lane keeps the cells it had in release 1.2.
The stage finds that input by tracing each input net of the AND back through
buffers and inverters to ``core_reset_n_reg``, and stops unless exactly one
input leads there. A dry run of the changed stage on the same start, timed
the same way, gave +332.0 ps at ``u_counters3.event_valid_reg/D`` and
+680.8 ps at ``u_command_engine.withdrawn_reg/D``. The changed cells passed
the same scratch check on release 1.2's synthesized netlist as the first
ones: sign-off's gate simulation of the locked bench's 12 runs from three
random starts and all ones, and both runs of the pulse bench from two seeds.

The second layout
-----------------

The logic stage that puts the lane's reset on the AND's reset input routed
its 82 touched nets with no rule marker in 1,314 s. The repair stage added 6
hold buffers and routed 41 nets with no marker::

  routed and extracted ECO, scan enable free, before repair
    SS setup worst -0.027 total -0.670
  routed, extracted, signed-off view
    SS setup worst 0.020 total 0.000
    SS hold worst 0.009 total 0.000
    FF hold worst 0.002 total 0.000

The scan-enable-free setup miss is release 1.2's own (-0.027 ns, on shift
paths, which the shift mode times at +0.109 ns). Its whole run
(``make reset-signoff-run``) failed one check and was stopped before its
last checks had run::

  FAIL  electrical   11 of 13 items passed, 196 s
          fail slew/func/SS: 1 pins over; worst reset_eco_event_reset3/B 0.3413 ns (at most 0.32)
          fail slew/shift/SS: 1 pins over; worst reset_eco_event_reset3/B 0.3413 ns (at most 0.32)

The other 25 checks that had ended passed, and every own check
(``make reset-own-checks``) passed on that layout. Lane 3's boundary
register stands at x = 269 um and the AND in front of its counters' event
register at x = 80 um. The stage placed the new INVx2 between them, at
(222.8, 179.6) um, so it drove 143 um of routed wire (29.6 fF) alone. The
wire's resistance set the edge: with the SS SPEF of that layout, timing the
same net with the inverter swapped gave 288 ps (INVx3), 269 ps (INVx4),
258 ps (INVx5) and 252 ps (INVx6). Lane 2's INVx2, 104 um from register to
AND, gave 93 ps, and lanes 0 and 1 less.

The logic stage now adds a BUFx4 behind the inverter of each lane whose
boundary register stands more than 150 um (Manhattan) from the AND, which
is lane 3 alone (175.9 um). The stage's placement takes both cells to
about a third and two thirds of the span. On the global-route estimate of
a dry run of the changed stage, the AND's input has a 124 ps edge at SS and
the buffer's input 184 ps (the first layout's estimate, 359 ps, had come
out at 341 ps once routed).

The present layout
------------------

The third logic stage added 23 cells, 3 of them registers, with the same
stitching and clock leaves as before. Its 83 touched nets routed with no
rule marker in 1,443 s, and the repair stage added 6 hold buffers
(``hold11862`` to ``hold11868``) and routed 38 nets with no marker. The
repair stage's summary is the second layout's, line for line. The routed
top has 23,859 cells and 3,226.5 um2 of cell area (release 1.2: 23,830 and
3,223.4 um2), and the edge at ``reset_eco_event_reset3/B`` is 114.9 ps at
SS on the extracted wires.

.. image:: imlay_frr_reset_routed.png

Sign-off of the present layout
------------------------------

``make reset-signoff-run RESET_SIGNOFF_ARGS=--record`` on the development
build, with the SDC that the final stage wrote kept as
``handoff/imlay_frr_reset/imlay_frr_reset_func.sdc`` (equal to release 1.2's
byte for byte)::

  PASS  electrical   13 of 13 items passed, 234 s
  PASS  slack        42 of 42 items passed, 234 s
  PASS  mutants      2 of 2 items passed, 2412 s
  PASS  drc          3 of 3 items passed, 2901 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       5 of 5 items passed, 1091 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  figures: bench_mheaders_per_s=4184 synth_cells=15307 die_area_um2=1.0295e+05 core_area_um2=1.0155e+05 cell_area_um2=3226.5 wire_length_um=3.4465e+05 power_mw=174.22 period_ns=0.941 setup_slack_ns=0.019969 hold_slack_ns=0.00238 timed_endpoints=28202 exceptions=30 excepted_endpoints=11020 max_delays_ns=8.191
  SIGNOFF PASS imlay_frr-reset: 32 passed; not applicable: antenna, record

Slacks: setup +0.020 (func SS), +0.109 (shift SS), hold +0.009 (SS) and
+0.002 (FF) ns; release 1.2's hold at SS was +0.022. Cells added 29 (23 and
6 hold buffers), removed 0, moved 0; 81 nets rerouted. Power 174.22 mW, as
release 1.2. Coverage 99.5% of lines and 99.3% of branches, mutants 29 of
30 and 20 of 20.

``make reset-top-ir`` gave 0.736% on VDD and 0.391% on VSS, and every own
check passed (``make reset-own-checks``): scan shift through 37 chains (the
longest 814 flops), four-state, flat timing (setup +31.6 ps at SS, hold
+9.0 ps at SS and +2.4 ps at FF), the clock report (``clk`` insertion 573.3
and 370.9 ps, skew 76.6 and 58.1 ps at SS and FF; RAM clock leads 31.6 to
39.3 ps at SS), the RAM clock gates, the budget report (every budget kept,
least margin +1.9 ps in functional hold at FF, ``u_lane3``
``out_data[181]``), cell figures (hold buffers 4.08% of cell area, no SLVT
cell), IR across both levels (1.390% VDD, 1.135% VSS at ``u_lane0``) and
the boundary check. ``make reset-spoiled`` saw every planted fault fail its
check. The generated reports are doc/flat_timing_reset.rst,
doc/clock_report_reset.rst and doc/budgets_reset.rst.

On the same build, the release 1.2 top's whole run
(``make power-signoff-run``) gave SIGNOFF PASS with 33 checks, ``record``
comparing its committed row.

Release runs
------------

On a checkout of the release commit 26b0741 with the same build folder,
``signoff run signoff/frr_lane.toml --release`` gave SIGNOFF PASS (31
checks) and ``signoff run signoff/imlay_frr_reset.toml --release`` SIGNOFF
PASS (33 checks, ``record`` comparing the committed row). The top's first
release run had started at the same moment as the lane's and failed::

  FAIL  levels       0 of 1 items passed, 0 s
          fail frr_lane: no run of its own has judged this GDS; see 'signoff help levels'

since the lane's run had just emptied the lane's report folder, which the
top's ``levels`` check reads first. It was stopped before its last checks,
and run again after the lane's run had ended.

What was not run
----------------

The release 1.2.1 top was not run over the bench's throughput window. The
worst functional hold path at SS (+0.009 ns) was not read. The Yosys
equivalence proof of the scratch netlist was stopped unfinished, as above.
