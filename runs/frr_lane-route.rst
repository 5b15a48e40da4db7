frr_lane clock tree, routing and first whole sign-off run
=========================================================

This run took the placed lane through the clock tree, repair at SS and FF,
global and detailed routing on M1 to M6, fill, extraction and GDS, and then
ran every check of ``signoff run signoff/frr_lane.toml``. The verdict was
SIGNOFF FAIL. Each miss stands in signoff/pending. The run was made from the
working files just before commit cb1abb5, which holds its flow scripts, and
was not repeated from a clean checkout.

.. image:: frr_lane_route.png
   :width: 240

Clock tree
----------

The tree was built with M5 clock wires, and the four memory clock pins were
hung ahead of the flops so the memories' 50 ps hold is met and their read
paths gain the time.

==========================================  ==================================
Item (SS, placement parasitics)             Value
==========================================  ==================================
Flop insertion                              241.1 to 254.9 ps, skew 13.7 ps
Memory clock pins                           211.6 to 216.5 ps, 32.7 to 37.6 ps
                                            ahead of the flops' mean
Hold buffers after repair                   256.8 um2, 6.68% of cell area
Cells after repair                          23,740, 31% LVT, 69% RVT, no SLVT
==========================================  ==================================

Sign-off figures
----------------

==========================================  ==================================
Item                                        Value
==========================================  ==================================
Setup slack, func                           +0.088 ns SS, +0.260 ns TT,
                                            +0.296 ns FF
Hold slack, func and shift                  +0.003 ns SS, -0.0002 ns TT,
                                            -0.0035 ns FF
Router violations, DRC, LVS                 0, pass, pass
Wire length                                 209 mm, 225,551 vias
Utilization                                 61.9% of the core
==========================================  ==================================

The hold misses are six endpoints from ``tw_data`` inputs to
``tw_data_q`` at FF, by 9.6 ps in all, and one at TT: repair held SS and FF
with a few ps of margin, and sign-off's extracted parasitics are slightly
faster. One pin (``_19316_/A``) was 8 ps over the 0.32 ns slew limit at SS.

The checks that read the final netlist (gate simulation, equivalence, rtl,
structure, crossings, power and so IR) did not run, because Yosys refused
the netlist: the scan stitch stage names each scan-enable buffer like the net
it drives (``scan_enable_tree_0_0``). The same 281 nets also lack
parasitics. The checks that passed include lock, design, bench, coverage,
mutants, size, placement, macros, grid, routing, drc, lvs, corners, clocks,
sdc, constrained and exceptions.

Not checked here
----------------

The partition's views for the top were not rewritten from this database in
this run, so the top is still timed against views of the placed lane.
