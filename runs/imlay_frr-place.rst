imlay_frr placement at 0.941 ns
===============================

This run placed the top level on its L-shaped outline with the four
partitions, the eight counter RAMs and the top's own logic, and set the
synthesis of the counter adders. The partitions are timed by views written
from the placed lane, whose clock is ideal, so the lane-interface slack here
is an estimate.

Outline
-------

The outline is a six-vertex polygon, taken by every step through the
global-route estimate, so no bounding rectangle with a blocked notch was
needed.

Its vertices are (0, 0), (387.504, 0), (387.504, 196.56), (96.768, 196.56),
(96.768, 265.68) and (0, 265.68), in um.

============  ==========================  =============
Part          Size                        Area
============  ==========================  =============
L outline     387.5 x 265.7 um box        82,856 um2
South arm     387.5 x 196.6 um            76,168 um2
West arm      96.8 x 69.1 um              6,689 um2
Notch         290.7 x 69.1 um             20,096 um2
============  ==========================  =============

The partitions stand in a row at y = 6.48 um, 96.768 um apart, with 11.88 um
channels, a 21.6 um north channel and a 6.48 um south strip. The counter
RAMs stand in two rows in the west arm, each lane's packet RAM (MY) facing its
byte RAM (R0) across the counter logic. Lane 0's inputs are on the notch's
west-facing edge, lanes 1 to 3's on its south-facing edge above their own
partitions, the outputs on the south edge under their partitions, and the
clock, reset, APB, port status and scan pins on the west edge.

.. image:: imlay_frr_place.png
   :width: 480

Runs that decided the settings
------------------------------

=====================================  ==========  =========  =============
Run                                    WNS, SS     TNS        Synth. cells
=====================================  ==========  =========  =============
Stand-in lane of 90 x 180 um           -0.046 ns   -0.680 ns  12,730
Placed lane views                      -0.025 ns   -0.169 ns  12,730
One boundary register set per lane     -0.065 ns   -1.658 ns  13,172
Counter adders, ABC with -D 250        -0.147 ns   -16.42 ns  13,346
Counter adders mapped for delay        +0.052 ns   0          14,849
=====================================  ==========  =========  =============

Flat synthesis merged the four lanes' boundary registers, which load the same
liveness vector, reset and table data, into one set of 64 liveness flops and
one of 256 data flops, against the plan's one register per lane at its clock
leaf. The synthesis stage now marks those registers to keep (setting
``keep_registers``), and the netlist has 256 liveness and 1,024 data flops.

The worst paths then ran from a counter RAM's read data (240 ps with its
typical-view derate) through the 64-bit counter adder to the RAM's write
data. ABC sees no memory delay in front of the adder and mapped its prefix
network as a chain of up to 17 AND gates (about 650 ps). A tighter ABC delay
target alone made it worse. A separate ABC pass for the adders with a
delay-only script (setting ``fast_logic``) gave 210 ps for a standalone
incrementer against 506 ps, and the placed top meets timing with 52 ps to
spare. It costs about 1,700 cells.

Figures of the last run
-----------------------

==============================  ==========================================
Item                            Value
==============================  ==========================================
Worst setup slack, SS           +0.052 ns, TNS 0
Worst hold slack, SS            +0.038 ns (ideal clocks)
Placed cells                    20,880 standard cells (1,524 input and
                                3,510 output port buffers among them),
                                9,149 taps and end caps, 12 macros
Vt mix                          no SLVT
Utilization                     61% of the core after placement
Global-route estimate           0 overflow, 10.0% of resources
==============================  ==========================================

::

   u_counters3.u_bytes.u_macro/wdata_in[58] (fakeregfile_64x64)  861.00  809.31   51.69 (MET)
   u_counters2.u_packets.u_macro/wdata_in[62] (fakeregfile_64x64)  861.00  801.48   59.52 (MET)

Not checked here
----------------

The top's scan chains are not stitched: the generic stitch stage cannot yet
build chains 32 to 36 across the two clock domains. Clocks are ideal, the
counter RAMs are not yet clocked early, and detailed routing was not run.
