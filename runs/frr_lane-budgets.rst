frr_lane rebuilt on the budgets of the first routed top
========================================================

The lane's port budgets were set again from what the first routed top took on
its side of the partition pins (*Imlay-FRR specification*, "Partition port
budgets"): inputs 480 to 510 ps, repair events and write completion 500 to
600 ps with a minimum of -40 ps instead of 0, and scan 40% to 45% of the
shift period. Each build below started from an empty build folder and the
flow of the commit named.

First build (commit ad9034d)
----------------------------

The clock tree stage's repair placed 3,271 hold buffers (238.5 um2, 6.22% of
cell area). The global route that the memory clock sizing reads then
overflowed (GRT-0116). With the overflow allowed, for the map alone:

=====  ===========  ========  =======  ===========================
Layer  Resource     Demand    Usage    Max H / Max V / Overflow
=====  ===========  ========  =======  ===========================
M2     227,116      57,325    25.2%    1 / 0 / 3
M3     330,739      169,394   51.2%    0 / 1 / 8
M4     252,700      50,799    20.1%    2 / 0 / 6
M5     295,513      82,290    27.8%    0 / 1 / 13
M6     229,146      15,927    7.0%     1 / 0 / 3
=====  ===========  ========  =======  ===========================

Every overflowing gcell lay between x = 12 and 25 um and y = 157 and 167 um,
by the north-west pins. A 16 um square there (x 10 to 26, y 152 to 168) held
184 um2 of cells in 256 um2, 837 of them BUFx2. Following each BUFx2 to its
first other load: 511 ended on ``tw_data_q`` D pins, 144 on ``live`` D pins,
23 on the ``rep_*`` ports and the rest on scan inputs. 570 of them were hold
buffers. So the table-write and liveness inputs, whose minimum input delay
was 0, had their whole hold padded inside the lane beside their pins; the
new -40 ps on ``rep_*`` added 23 buffers there.

Trials on that build's tree database (global route alone, same thread count):
200 congestion iterations left 22 overflows; a layer reserve of 20% instead
of 25% left none before repair. The global route stage with 20% then
overflowed after repair (51, same square), and the router's incremental mode
stopped once with GRT-0228 (an edge usage of 65,535, a counter wrapping
below zero). Neither setting touches the cause, and the 20% reserve was
taken out again.

Second build (commit 626fa6a)
-----------------------------

The table-write, liveness and reset inputs, driven by top registers at the
lane's north edge, got a minimum input delay of 20 ps: the clock to output
and wire of the top's registers. The lane's global route stage routes every
net afresh after repair and after memory clock sizing, not incrementally.

The clock tree stage's repair placed 2,830 hold buffers (206.3 um2, 5.43% of
cell area, against 3,271 and 6.22% in the first build). Every global route
of the build had no overflow: 27.3% of resources for the memory clock sizing
and 28.0% after the global route stage's repair.

=====================================  ========  ========  ==============
Global route stage (5_1_grt), SS/FF    Setup     Hold      Hold buffers
=====================================  ========  ========  ==============
Before repair, inputs switching        -0.039    +0.013    \-
After repair, inputs switching         -0.064    +0.014    \-
After repair, signed-off view          +0.043    +0.014    \-
FF, after repair, signed-off view      +0.179    +0.002    7.89% of area
=====================================  ========  ========  ==============

Slacks are in ns. "Inputs switching" leaves scan_en and test_mode free, as
the flow repairs; the signed-off view holds them as sign-off does.

Detailed routing took 30 minutes and ended with 0 markers. The routed ECO
found nothing to repair on the extracted wires and kept the routed database.

=========================================  ==================  ==================
Item (flow's final report, extracted)      Signed-off lane     This build
=========================================  ==================  ==================
Setup slack, SS                            +0.065 ns           +0.036 ns
Hold slack, SS and FF                      +0.017, +0.006 ns   +0.008, +0.003 ns
Hold buffers                               9.18% of area       7.89% of area
Cells                                      25,308              24,584
Flop insertion and skew, SS, as written    217 ps, 27 ps       217.0 ps, 22.4 ps
Memory clock lead, SS, as written          28 to 39 ps         13.1 to 30.6 ps
=========================================  ==================  ==================

The memory clock lead missed the specification's 30 to 40 ps at SS. The
global route stage sized the memory taps for 34.9 to 36.5 ps on its own
routes, and then routed every net afresh; the table memory's clock wire took
another way, and its lead came out at 13.1 ps once extracted (16.0 ps at FF).
Sizing on routes that a later full route replaces does not hold. Timing at
both corners passes with it, and the lead stays under the 40 ps limit of the
specification's clock budget table.

.. image:: frr_lane_budgets_placed.png
