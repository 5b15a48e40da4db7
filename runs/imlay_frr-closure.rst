imlay_frr closure round on the new grid, tap sizing and routed ECO
===================================================================

This round rebuilt the top from synthesis on the signed-off lane views, with
the grid of record *imlay_frr power grid for the measured west-arm density*,
leaf clusters of at most 30 um, tap chains aimed 10 ps early at the tree and
sized again on the global route's wires, and the routed ECO stage (5_3_eco,
setup and hold margins of 5 ps). The build used the flow of commit 970bae7.
The whole sign-off run (``signoff run signoff/imlay_frr.toml -j 8``) read
that build.

=========================================  ================  ================
Figure                                     First whole run   This round
=========================================  ================  ================
Setup slack, SS (sign-off)                 -0.0066 ns        +0.011 ns
Hold slack, SS / TT / FF (sign-off)        +0.013 / - / +0.004 ns  +0.020 / +0.011 / +0.003 ns
Static IR drop, worst rail (sign-off)      4.36%             1.18% (limit 1.2%)
Clock-pin slew at TT (sign-off)            64.9 ps, 2 pins   73.9 ps, 14 pins
Counter RAM lead, SS (flat)                35.3 to 49.8 ps   27.2 to 41.2 ps
Skew across both levels, SS (flow)         88.0 ps           73.8 ps
Latest insertion, SS (flow)                578.0 ps          563.0 ps
Hold buffers                               3.34%             3.39%
Detailed route                             55 min, 0 markers 74 min, 0 markers
ECO                                        \-                18 cells, 76 min reroute, 0 markers
=========================================  ================  ================

Sign-off verdict: SIGNOFF FAIL with 28 checks passing. ``slack`` and ``ir``
failed only because their pending rows no longer matched anything, and the
rows were removed. ``clocks`` stays open: 14 clock pins of ``u_counters3``'s
event registers see 73.9 ps of slew at TT below one leaf of the tree. The
flat run passes in both modes at SS and FF, scan shift passes through every
chain, and four-state passes. The project's clock report fails the 30 to 40
ps RAM lead window on 9 of 16 pins. The budget report, the cross-level IR
sum and the cell figures were not run on this build before the session
ended.

.. image:: imlay_frr_closure.png
