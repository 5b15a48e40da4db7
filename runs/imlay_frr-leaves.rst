imlay_frr on the rebuilt lane, to global route
==============================================

The top was built from an empty build folder by ``make top-final`` with the
flow of commit 626fa6a, on the views of the rebuilt lane (record *frr_lane
rebuilt on the budgets of the first routed top*). It has the clock tree's
leaf split and the ECO's RAM tap sizing; neither had been through a top on
real partition views before. It holds the figures up to global route,
and the detailed route's outcome.

Trials before the build
-----------------------

On a top placed with views of the placed lane (whose clock pin loads every
flop, so that the tap delays are meaningless), the worst flop clock-pin slew
on placement estimates at SS was 53.7 ps, on ``clknet_leaf_20_clock_tap_lane0``:
one BUFx12f drove 24 registers spread over 79.2 um of the north channel
(``lane_live`` and ``u_counters3.event_*``), although the tree builder's
clusters are limited to 30 um. With every wider leaf cut into runs of at most
30 um, each with a buffer of the same cell at the same level and the leaf
driver moved to its first run, four leaves were split and the worst slew
became 38.9 ps. On the same database the tap sizing ran in its global-route
mode (every group) and in its extracted mode (the RAMs alone, on a SPEF
standing in for the extracted wires), and brought each RAM chain within
about 1 ps of its target.

This build
----------

=============================================  ================  ================
Figure (flow reports, SS unless named)         Closure round     This build
=============================================  ================  ================
Leaves split by the tree stage                 \-                1 (24 sinks over 38.4 um)
Setup slack, global route, signed-off view     \-                +0.009 ns
Hold slack, global route, SS and FF            \-                +0.018, +0.002 ns
Hold buffers after global-route repair         \-                4.17% of area
Skew across both levels, global route          \-                64.8 ps
Latest insertion, global route                 \-                567.6 ps
Top flops after the partitions' flops          \-                +3.9 ps
Counter RAM lead, global route (midway)        \-                27.1 to 40.6 ps
=============================================  ================  ================

Two things the global route stage shows, for the next round:

- The tap sizing put every RAM chain within 1.3 ps of its target on late
  arrivals, yet the clock report on the same stage's wires gives leads of
  27.1 to 40.6 ps. The sized buffers are legalized and their nets routed
  again after the sizing, which moves the arrivals by up to 7 ps. The same
  holds for the ECO's sizing, which is followed by a full route.
- The chain of ``lane3_gate_boundary3_table_gate`` could not be sized below
  68.6 ps of slew at its loads at SS, against the chains' 45 ps, and its
  registers arrive 20.5 ps after the top flops' mean. Its clock gate's clock
  pin is a sign-off clock pin.

Detailed routing (5_2_route, 8 threads) then took 71 minutes and ended with
0 markers. The routed ECO (5_3_eco) was running when this record was
written.

.. image:: imlay_frr_leaves_placed.png
