imlay_frr scan chains, clock tree and routing
=============================================

This run took the placed top through its own scan chains, the trunk and
H-tree, the tap trees, repair at SS and FF, global and detailed routing on M2
to M7, fill, extraction and the merged GDS. The partitions are timed by the
views of the lane's first routed database (``frr_lane_slow.lib`` and
``frr_lane_fast.lib`` written from its ``6_final``, before the lane was
rebuilt for its whole sign-off run), so the lane-interface slack is that of
those views and not of flat timing. The run was made in a build folder of its
own from the scripts of the next commit, with the top's slew margin at 20%
and an unused setting that has since been removed. Figures below come from the stage reports under
``reports/`` of the build folder.

Scan chains
-----------

The stitch stage runs after global placement. It splits each clock's scan
flops into stripes of equal count along the west edge and snakes each chain
east through the south half of its stripe and back through the north half,
so every chain starts and ends near the scan pins.

=====  ========  ======  =================================================
Chain  Clock     Flops   Last flop
=====  ========  ======  =================================================
32     clk       749     ``u_counters0.event_port[1]_reg``
33     clk       749     ``u_liveness_monitor.g_port[46].tick_count[2]_reg``
34     clk       749     ``u_liveness_monitor.g_port[33].tick_count[2]_reg``
35     clk       750     ``u_counters1.packets_sum[4]_reg``
36     apb_clk   521     ``apb_slverr_reg``
=====  ========  ======  =================================================

No chain ends on a synchronizer's first stage (setting ``scan_avoid_last``).
With every flop barred from the end, the stage stops with "chain 32 has no
flop that may end it", which was tried once on a scratch copy. The unread
``scan_in[32:36]`` ports get a port buffer each.

Clock tree
----------

``clk`` is buffered by script from the west-edge pin along the middle of the
north channel (five trunk buffers, 50 um apart at most) to the H-tree's
centre above the gap between lanes 1 and 2. Each half of the H has a buffer
halfway to its branch point, and each branch drives a leaf buffer 3 um above
each partition pin. All 13 are ``BUFx12f_ASAP7_75t_L``.

Every other clock sink sits in a tap group with its own net
(``clock_tap_GROUP``), fed by a chain of buffers from a tree net. Registers in
the south arm, the boundary registers among them, hang below the leaf of the
lane under them. Registers in the west arm hang on a source buffer beside the
west branch point, which is early enough for the slowest top group. Each
clock gate heads a group, and each counter RAM is one, whose last buffer
drives both its clock pins. The tree builder then builds the trees below the
tap and gated nets (``-clk_nets``), and each chain is lengthened, shortened
and trimmed by size until its registers' mean arrival reaches the target: a
partition pin's arrival plus the partition's latency of 209.4 ps (its view
report at SS, as written) plus 6 ps, and 35 ps less for the RAMs. The 6 ps
split the tap chains' faster scaling to FF, which a first trial showed
(top 0.0 ps from the partitions at SS and 11.4 ps early at FF). The APB
groups are balanced among themselves. In all, 32 groups took 198 chain
buffers and the tree builder 292.

Earlier trials fed the top groups from one buffer beside lane 0's leaf. With
all eight RAMs on one tree they arrived 22 to 47 ps after the top flops'
mean. With a chain for each RAM, that source net spread over the west arm and
reached the tap buffers 63 ps after its driver, so the RAMs of counters 0 and
1 led by only 22 to 27 ps even with one-buffer chains. The first trial also
kept the registers in the north channel on the top's tree, which then spanned
200 um and spread over 58 ps.

==========================  ============  ============  ============  ============  ============  ============
Figure (ps)                 CTS, SS       CTS, FF       Global        Global        Extracted,    Extracted,
                                                        route, SS     route, FF     SS            FF
==========================  ============  ============  ============  ============  ============  ============
Partition pins              251.6-257.0   160.3-163.0   274.2-279.6   176.8-180.1   284.2-293.8   185.7-194.4
Partition pins skew         5.3           2.6           5.4           3.3           9.6           8.7
Top registers' mean         469.1         283.0         504.1         307.3         507.5         314.7
Partition flops' mean       463.6         291.5         486.2         307.6         498.2         320.0
Top less partitions         +5.5          -8.5          +17.9         -0.3          +9.3          -5.2
Counter RAM lead            34.5-35.8     23.3-25.9     36.7-44.8     28.5-32.0     30.2-48.4     22.0-33.7
Skew across both levels     48.8          46.2          72.1          61.4          68.0          53.6
Latest insertion            518.4         322.5         569.3         359.4         564.7         357.0
==========================  ============  ============  ============  ============  ============  ============

The CTS columns use placement parasitics with M5 clock wires, the next two
the global route and the last two the extracted SPEF of ``6_final``. The
chains were tuned on placement estimates only. At global route the top
registers at SS came out 17.9 ps after the partitions' flops, over the 15 ps
limit. Extracted, the difference is +9.3 ps at SS and -5.2 ps at FF, and the
partition pins stand 9.6 ps apart, all within their limits. The RAM leads
spread more on the routed wires: three of the eight lead by more than 40 ps
at SS (``u_counters1.u_bytes`` by 48.4 ps), outside the 30 to 40 ps window.

Timing
------

============================  ============  ============  ============
Slack (ns), signed-off view   After CTS     Global        Routed,
                              repair        route         extracted
============================  ============  ============  ============
Setup, SS                     +0.015        +0.011        +0.012
Hold, SS                      +0.017        +0.020        +0.011
Setup, FF                     +0.313        +0.323        +0.314
Hold, FF                      +0.010        +0.011        +0.003
Hold buffers, share of area   2.28%         3.28%         3.28%
Cells (no taps or fill)       22,619        23,081        23,081
============================  ============  ============  ============

Before repair after the tree, SS setup was -0.272 ns (TNS -51.4 ns) and FF
hold -0.041 ns. The first run of the repair stage stopped at -0.128 ns, on
paths from the partitions' scan outputs to the top's ``scan_out`` ports,
which the functional constraints bounded to one period including the clock
latency::

   273.8   clock network delay (propagated)
   804.7 ^ u_lane3/scan_out[4] (frr_lane)
  1039.1 ^ scan_out[28] (out)
  -128.1   slack (VIOLATED)

Those ports carry no data in the functional mode, so the bound now counts
from the launching clock pin (``-ignore_clock_latency``), as the other port
bounds of that file do. Global routing had no overflow (M7 at 0.7%, M2 to M4
at about 20%), the antenna check found nothing, and every supply pin was
connected. The top uses LVT and RVT cells only (44% and 56% after global
route), so no cell is SLVT. Detailed routing ended with 0 violations
(6,102 after its first pass), 328 mm of wire and 235,955 vias.

The GDS is the routed DEF streamed with the kit's cells, and the routed
lane's GDS then read over the four empty ``frr_lane`` cells. The kit has no
layout for ``fakeregfile_64x64``, so the counter RAMs stay empty cells, as
the lane's SRAMs do in its own GDS.

================  ========  ================  ========
Stage             Time (s)  Stage             Time (s)
================  ========  ================  ========
Global placement  209       Global route      779
Scan stitch       16        Detailed route    4,760
Placement         109       Final             146
Clock tree        160       GDS               19
Repair            152       Clock reports     about 25 each, 250 at global route
================  ========  ================  ========

The run used 4 threads.

Sign-off, timing and layout
---------------------------

``signoff run`` with ``--only timing,layout`` on this database, with the
partition's views and GDS from the same routed lane, passed placement, grid,
parasitics, slack (42 items, both modes, SS, TT and FF), corners, power,
routing, macros, constrained, exceptions and sdc. Antenna is not applicable
in the kit. Three checks failed:

=============  ==============================================================
Check          Miss
=============  ==============================================================
electrical     Slew at SS 0.339 ns against 0.32 on ``place8962/A`` and
               ``lane_tw_data[662]_reg/D``, in both modes
clocks         Clock-pin slew at TT 61.7 ps against 60 on 5 of 3,522 pins,
               the worst ``u_counters3.event_bytes[13]_reg/CLK``
ir             2.87% on VDD and 2.61% on VSS against 1.2%, at
               ``u_counters3.u_packets.u_macro``, fed over the 35 and 36 M9
               pin shapes because the configuration names no bump sources
=============  ==============================================================

Sign-off's own figures agree with the flow's: worst setup +0.0117 ns (func,
SS), worst hold +0.0032 ns (FF), a mean clk arrival of 507.5 ps at SS, a clock
skew of 37 ps over the top's registers and a port skew of 12 ps.

Not checked here
----------------

The tap chains were not tuned again on routed wires, so the RAM leads and
the top-to-partition difference rest on placement estimates. The clock report
counts each partition's flops as its pin arrival plus the latency and spread
of its view report, not from flat timing. The function, logic and deck groups
of sign-off (DRC and LVS among them) were not run on this database.
