Imlay-FRR integration notes
===========================

Imlay-FRR sits between the upstream shift-and-lookup stage and the header
editor. Its die is L-shaped around the lookup stage's memory block, which
fills the northeast notch. Four lane partitions (``frr_lane``) stand in a row
in the south arm, and the top logic with its eight counter RAMs fills the west
arm. Lane inputs enter on the notch's two inner edges, lane outputs leave on
the south edge, and clocks, resets, APB, port status and scan enter on the
west edge. The function is described in *Imlay-FRR specification*, and every
port and register in *Imlay-FRR interface*.

The figures in these notes come from one build of both levels, described in
record *Clean build of both levels at f46e967, and the dummy-load leaf split*,
and are repeated by the release 1.0 build of record *Release 1.0 build from an
empty folder*, which gave the same sign-off figures. The lane's
sign-off run is that build's whole run of ``signoff run signoff/frr_lane.toml``,
and the top's is its whole run of ``signoff run signoff/imlay_frr.toml``. ``make
clock-report``, ``make flat-timing``, ``make budget-report``, ``make ir-levels``
and ``make scan-shift`` are the project's own checks, run on the same build.
A stage is a stage of the flow, such as the top's ``2_4_pins``.

Hand-off views
--------------

``make handoff`` copies the views from the present builds, without building
anything, into ``build/handoff`` and writes ``manifest.tsv`` beside them. Each
row gives a file's size, SHA-256, the stage that wrote it with that stage's
stamp, the commit of the checkout, and the sign-off runs that read that very
file. The target fails when a view is missing, when a stage has no stamp, or
when a file differs from the one a sign-off run read. The LEF, Liberty and SDC
files are kept in the repository's ``handoff`` folder with the manifest, and
the GDS, netlists and SPEF are in the manifest only. Check every file against
the manifest before you use it.

==================  ===================================  ============================
View                Files                                Written by
==================  ===================================  ============================
Lane abstract       ``frr_lane/frr_lane.lef``            Lane stage
                                                         ``4_abstract_slow``
Lane timing         ``frr_lane/frr_lane_slow.lib``,      Lane stages
                    ``_typical.lib``, ``_fast.lib``      ``4_abstract_slow``,
                                                         ``_typical``, ``_fast``
Lane layout         ``frr_lane/frr_lane.gds``            Lane stage ``6_gds``
Assembled layout    ``imlay_frr/imlay_frr.gds``, merged  Top stage ``6_gds``
                    with the lane's GDS
Netlists            ``frr_lane.v``, ``imlay_frr.v``      Stage ``6_final`` of each
                                                         level
Parasitics          ``*_SS.spef``, ``*_TT.spef``,        Stage ``6_final`` of each
                    ``*_FF.spef`` of each level          level
Constraints,        ``frr_lane_func.sdc``,               Stage ``6_final`` of each
``func``            ``imlay_frr_func.sdc``               level
Constraints,        ``frr_lane_shift.sdc``,              The level's constraints
``shift``           ``imlay_frr_shift.sdc``              file
Budget report       ``doc/budgets.rst``                  Generated in the repository
Clock report        ``doc/clock_report.rst``             Generated in the repository
==================  ===================================  ============================

Each Liberty file was written in an OpenROAD session of its own corner, on
the routed lane with its extracted wires, from the ``func`` constraints
without driving cells or derates, so that neither is counted into the arcs.
You apply your own derates to the partition's arcs. The netlists leave out
taps, fillers and decaps.

The ``func`` SDC is written by the final stage from the routed database, with
propagated clocks and every port delay tied to a reference register. No stage
writes the ``shift`` mode, so its SDC is the level's constraints file itself.
It sources ``sdc.tcl`` of the installed sign-off for ``at_mean_arrival``. Read
it on the routed database after ``set ::clock_tree_built 1``, so that the
clocks are propagated and the port delays count from the mean arrival as they
do in sign-off.

Floorplan and pins
------------------

The outline is a six-vertex polygon. Its bounding box is 387.504 x 265.680 um,
the south arm 387.504 x 196.560 um, the west arm 96.768 x 69.120 um and the
notch 290.736 x 69.120 um (top stage ``2_1_floorplan``). The four lanes are
84.834 x 167.400 um, placed R0 at y = 6.480 um and x = 6.048, 102.816,
199.584 and 296.352 um, with 11.934 um channels between them.

Pins are 0.24 um deep into the die (top stage ``2_4_pins``).

.. list-table::
   :header-rows: 1
   :widths: 16 18 7 20 39

   * - Ports
     - Edge
     - Layer
     - Span (um)
     - Order
   * - ``lane0_in_*``
     - Notch, facing west (x = 96.768)
     - M4
     - y = 197.676 to 247.212
     - From north to south: ``in_valid``, ``in_group[7:0]``,
       ``in_length[15:0]``, ``in_header[319:0]``
   * - ``lane1_in_*``
     - Notch, facing south (y = 196.560)
     - M5
     - x = 121.644 to 187.692
     - From west to east, in the same order
   * - ``lane2_in_*``
     - As lane 1
     - M5
     - x = 218.412 to 284.460
     - As lane 1
   * - ``lane3_in_*``
     - As lane 1
     - M5
     - x = 315.180 to 381.228
     - As lane 1
   * - ``lane{k}_out_*``
     - South, below lane k
     - M5
     - x = 7.068 (lane 0) to 380.220 (lane 3)
     - From west to east: ``out_valid``, ``out_data[831:0]``,
       ``out_bytes[6:0]``, ``out_port[5:0]``, ``out_next_hop[15:0]``,
       ``out_repaired``, ``out_drop``
   * - West ports
     - West
     - M4
     - y = 197.676 to 261.900
     - From north to south: ``apb_clk``, ``apb_rst_n``, ``apb_sel``,
       ``apb_enable``, ``apb_write``, ``apb_addr``, ``apb_wdata``,
       ``apb_rdata``, ``apb_ready``, ``apb_slverr``, ``port_status``,
       ``scan_en``, ``scan_in``, ``scan_out``, ``rst_n``, ``clk``

Buses on the west edge run from bit 0 at the north. The pitch is 0.144 um for
lane 0's inputs, 0.192 um for the other lanes' inputs, 0.096 um for the
outputs and 0.288 um on the west edge.

The lane's own abstract has its inputs and top-side pins on the north edge,
with ``clk`` in the middle, and its outputs on the south edge in the order
above, on M3 and M5 in turn. Its supply pins are on M6.

Port budgets and clock reference
--------------------------------

Every port delay counts from the mean clock arrival at the top's registers of
that clock, not from the edge at the clock pin (*Imlay-FRR design review*,
finding R12). Your registers on the other side of each port must be clocked at
that arrival, measured from the same edge at Imlay-FRR's clock pin, at every
corner. If they are clocked earlier or later, the difference comes out of the
budget. The lookup stage, the header editor and the APB master are the
neighbours concerned.

=============================  ===========  ========================  =====
Ports                          Clock        Maximum                   Mode
=============================  ===========  ========================  =====
``lane{k}_in_*``               ``clk``      Input delay 380 ps        func
``lane{k}_out_*``              ``clk``      Output delay 470 ps       func
APB inputs                     ``apb_clk``  Input delay 2.25 ns       func
APB outputs                    ``apb_clk``  Output delay 2.25 ns      func
``scan_en``, ``scan_in``,      ``clk``      Input and output delay    shift
``scan_out``, chains 0 to 35                4.0 ns (40% of 10 ns)
``scan_in[36]``,               ``apb_clk``  As above                  shift
``scan_out[36]``
=============================  ===========  ========================  =====

Every minimum delay is 0. The constraints drive every input with a
``BUFx4_ASAP7_75t_L`` and load every output with 5 fF, except the APB outputs
and, in ``shift``, the scan outputs, which take 10 fF. ``port_status``,
``rst_n`` and ``apb_rst_n`` are asynchronous, and only their wire to the first
synchronizer flop is bounded, to 941 ps (5 ns for ``apb_rst_n``).

The reference is the mean arrival at the registers of each clock, midway
between early and late with 5% OCV (top sign-off run). The ``func`` SDC ties
it to the register nearest that mean, ``u_counters0.bytes_sum[57]_reg`` for ``clk``
and ``table_data[195]_reg`` for ``apb_clk``.

=============  ========  ========  ========
Clock          SS        TT        FF
=============  ========  ========  ========
``clk``        504.5 ps  384.4 ps  316.3 ps
``apb_clk``    274.5 ps  196.6 ps  152.4 ps
=============  ========  ========  ========

The lane's budgets for its four placed contexts are in *Imlay-FRR
specification*, section "Partition port budgets", and count from the mean
arrival at the lane's own flops in the same way. *Partition budget report*
gives what each placed copy takes of them.

Clocks
------

``clk`` enters at the south end of the west edge. A trunk runs to the middle
of the north channel, and a balanced H-tree reaches the four partition clock
pins in the middle of each partition's north edge. The top's flops and counter
RAMs hang at taps whose delay equals a partition pin's arrival plus the
partition's latency, and each lane's boundary registers sit on that lane's
H-tree leaf. ``apb_clk`` enters at the north end of the west edge and has its
own tree in the west arm.

The top assumes the partition latency, from its ``clk`` pin to the mean of its
flops, that the lane's views were written with. The extracted flat design
stays within the 15 ps allowed.

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 24 22

   * - Corner
     - Partition pin arrival (``make clock-report``)
     - Latency assumed (lane stages ``4_abstract_*``)
     - Latency extracted (``make clock-report``)
     - Latest arrival and skew, both levels (``make clock-report``)
   * - SS
     - 275.0 to 297.0 ps
     - 215.9 ps
     - 219.1 to 219.6 ps
     - 569.9 ps, 74.5 ps
   * - TT
     - not reported
     - 163.2 ps
     - not reported
     - not reported
   * - FF
     - 178.9 to 197.4 ps
     - 133.6 ps
     - 134.8 to 135.0 ps
     - 368.9 ps, 56.5 ps

The limits are 595 ps of insertion and 100 ps of skew across both levels.
Inside a partition the SRAM clock pins are clocked ahead of the flops, because
the SRAM inputs need 50 ps of hold. The full figures per partition instance
and top SRAM are in the clock report.

Power
-----

The top is fed from a bump array on M9, which sign-off takes as ideal sources.
The top's bumps stage placed 156 bumps in all, at a 32.4 um step on each
rail, with VSS half a step off VDD in both directions. Over the west arm the
bumps must be at most 40 um apart. Each bump feeds its rail at three points
along each M9 strap under its 16 um pad, 234 points per rail. The drop in the
package and above the bumps is not part of the figures below.

=========  =====================================================================
Level      Grid
=========  =====================================================================
Top        M8 and M9 mesh of 1.6 um straps every 5.4 um per rail, M7 straps of
           0.544 um every 10.8 um, M5 and M6 straps every 5.4 um, M1 and M2
           rails. Over the partitions, M7 straps every 5.4 um join their M6
           supply pins. Over the counter RAMs, M5 straps at the pins' own
           pitch reach their M4 supply pins, and M6 and M7 straps every
           2.16 um carry the current to the mesh.
Partition  M5 and M6 straps every 5.4 um, M1 and M2 rails, supply pins on M6.
           The SRAMs' M4 supply pins are reached from M5.
=========  =====================================================================

The static drop limit of 2% per rail is shared as 0.8% inside a partition and
1.2% at the top, because the drops add.

.. list-table::
   :header-rows: 1
   :widths: 12 8 20 8 30 22

   * - Level
     - Rail
     - Static drop
     - Limit
     - Worst point
     - Run
   * - Partition
     - VDD
     - 0.654% (4.58 mV)
     - 0.8%
     - A clock buffer of the lane's tree
     - Lane sign-off run
   * - Partition
     - VSS
     - 0.744% (5.21 mV)
     - 0.8%
     - A clock buffer of the lane's tree
     - Lane sign-off run
   * - Top
     - VDD
     - 1.176% (8.23 mV)
     - 1.2%
     - A tap buffer of ``u_counters3``'s byte RAM, (69.1, 261.1) um
     - Top sign-off run (``make top-ir``)
   * - Top
     - VSS
     - 0.805% (5.64 mV)
     - 1.2%
     - The same tap buffer
     - Top sign-off run (``make top-ir``)

Across both levels, ``make ir-levels`` adds the top's worst drop at each
partition copy's supply pins to the partition's own worst drop. The largest
sums are 1.391% on VDD and 1.135% on VSS, both at ``u_lane0``, against 2%.

Power in the workload run at TT is 38.07 mW per lane (lane sign-off run) and
216.9 mW for the whole design with its four lanes (top sign-off run), with the
SRAMs at the powers that the specification gives.

Scan
----

Scan is full, and every clock gate is open while ``scan_en`` is 1. The 37
chains run from ``scan_in[c]`` to ``scan_out[c]`` on the west edge. Their
lengths come from ``make scan-shift``, which shifted every chain of the final
netlists.

========  ==================================  ===========  ============
Chains    Registers                           Clock        Length
========  ==================================  ===========  ============
0 to 31   Lane k holds chains 8k to 8k + 7    ``clk``      804 or 805
32 to 35  Top registers on ``clk``            ``clk``      749, 749,
                                                           749, 750
36        Top registers on ``apb_clk``        ``apb_clk``  521
========  ==================================  ===========  ============

To shift, you hold ``rst_n`` and ``apb_rst_n`` high and ``scan_en`` at 1, and
run both ``clk`` and ``apb_clk`` at 10 ns. At least 805 cycles unload the
longest chain. No chain crosses between the clocks. The hand-off contains no
test patterns and no capture mode beyond ``func``.

Resets
------

Both resets are active low. You can assert them asynchronously at any time.
Release ``rst_n`` at least a setup time before a ``clk`` edge, so that the
first accepted header is exactly the one that *Imlay-FRR interface*, section
"Lane inputs", names. The release is synchronized inside, so a release inside
the setup window moves that header by at most one cycle.

The lookup stage must expect its headers to be dropped during a core reset,
and the header editor must expect ``out_valid`` to stay low from shortly after
the reset until the first accepted header leaves. Each domain can be reset
alone. The full outcome of each reset is in *Imlay-FRR interface*, section
"Resets".

Software and traffic
--------------------

Software must follow these rules:

* Write the lane configuration (target 3) before traffic after power-up,
  because it has no reset.
* After a core reset, wait until ``STATUS.core reset`` reads 0 before writing
  a command. Tables and configuration survive the reset, and counts read as
  zero afterwards.
* Write a command that ends with ``failed`` again. A table write cut short by
  a core reset may have reached some lanes and not others.
* After an APB reset, wait until ``STATUS.busy`` reads 0. A command cut short
  by the APB reset is finished by the core but not reported, and a counter
  read cut short this way must be repeated.
* Change a repair list or member slot in use by writing a spare entry and then
  repointing the word that refers to it.
* Read a 64-bit count by a counter read command followed by reads of the
  read-back registers.

The lookup stage must leave ``lane{k}_in_valid`` low in at least one cycle of
every 64 consecutive cycles, in every lane. Table writes and counter reads use
that bubble. A lane without it keeps working, but writes to it and counter
reads of it wait, and a command stays busy until a bubble comes.
``port_status`` bit p is 1 while egress port p is up. It is debounced inside,
so a change reaches the lanes only after the down or up time in *Imlay-FRR
specification*, section "Liveness monitor".

Known limitations
-----------------

=========================================  ============================================  ======================
Limitation                                 Figure                                        Run
=========================================  ============================================  ======================
Little margin left                         Lane IR drop 0.744% on VSS against 0.8%, top  Lane and top sign-off
                                           IR drop 1.176% on VDD against 1.2%, flat      runs,
                                           hold at FF +4.3 ps inside the partition       ``make flat-timing``
                                           copies, flat setup at SS +33.2 ps
SRAMs have a typical timing view only      They take 10% derate, and paths through       Both sign-off runs
                                           them, their power and the IR drop are
                                           estimates
No SRAM layout in the GDS                  The ``fakeram`` and ``fakeregfile`` macros    Both sign-off runs
                                           are black boxes, judged by their LEF pins
                                           in DRC and LVS
DRC on sampled windows                     36 of the lane's 153 windows and 211 of the   Both sign-off runs
                                           top's 1,053. Markers of rules that stock
                                           blocks break too (15,288 in the lane,
                                           284,132 at the top) are not judged
No device-level LVS                        The kit has no LVS deck. Metal and vias are   Both sign-off runs
                                           traced to the cell pins
One set of extraction rules                The SS, TT and FF SPEF files of a level are   Stage ``6_final`` of
                                           one extraction and differ only in their       each level
                                           date line
Lane Liberty in ``func`` only              ``scan_en`` is held at 0 and has no arc.      ``make flat-timing``
                                           Shift through the lanes is timed flat,
                                           where the shift mode's worst setup is
                                           +129.7 ps at SS and its worst hold
                                           +20.7 ps at SS and +4.3 ps at FF
``shift`` SDC needs the sign-off           It sources the sign-off's ``sdc.tcl`` and     No run
                                           must be read on the routed database
One surviving mutant at the top            The propagate term of bits 39 and 38 in       ``signoff run --only
                                           lane 2's byte adder, held at 0. A count       mutants`` at the top,
                                           changes only when a carry passes bits 17 to   ``make unit-test``
                                           39, after at least 16,761,104 events of
                                           65,599 bytes. The adder's unit run catches
                                           it, outside the check's benches
One surviving mutant in the lane           Bit 8 of the index that picks the repair      ``signoff run --only
                                           list index from the member word, inverted.    mutants`` in the lane
                                           Verilator uses only the seven index bits
                                           that address the 128-bit word, so the
                                           mutant reads the same bits as the design
A second surviving mutant in the lane      ``u_write_port.pending`` held at 0 in the     ``signoff run
                                           write port's accept term, so that a second    --release`` in the
                                           request replaces a pending one. The lane's    lane
                                           own bench catches it, but a release counts
                                           only the top's bench, whose table-write
                                           engine never sends a request to a lane
                                           whose write is pending
=========================================  ============================================  ======================
