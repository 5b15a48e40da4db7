Drain ECO on the routed release 1.0 top
=======================================

The release 1.1 drain as an ECO on the routed top of release 1.0 (build of the
working tree at commit 32d1cc7, on the build folder whose release 1.0
databases are the same bytes as release 1.0.1's manifest: top netlist, SPEF,
SDC, GDS and the lane's views have its SHA-256 sums). ``make eco-final`` ran
the logic, route, repair and final stages; ``make eco-top-ir``, ``make
eco-signoff-run`` and ``make eco-own-checks`` followed, with a whole sign-off
run of the lane (SIGNOFF PASS, 31 checks) and of the release 1.0 top (SIGNOFF
PASS, 32 checks) on the same build.

Stages
------

=================  =================================================================
Stage              What it did
=================  =================================================================
eco_1_logic        346 cells: 69 scan flops (SDFHx1) on existing top-register leaves,
                   75 AND gates on the live nets' boundary branches, 98 OAI22 mask
                   multiplexers, the read path, 18 BUFx4; 41 registers get a new D
                   input; new flops stitched into their clock's chains; 612 nets
                   touched. The APB inputs are read behind their port buffers.
eco_2_route        The touched nets routed incrementally in a scratch session read
                   from the database's DEF: 937 nets changed (612 touched, 325 moved
                   by the router to clear violations), 0 markers, read back into
                   the database and checked word for word against the router's DEF.
eco_3_repair       Hold repair on the extracted wires, scan enable free: 31 endpoints
                   (worst -48 ps, at a new flop's scan input),
                   64 buffers; no cell of release 1.0 resized or removed; 244 nets
                   changed by the incremental route, 0 markers.
6_final            Fill, extraction, views, clock reports at SS and FF, GDS, pictures.
=================  =================================================================

Routing approaches that failed
------------------------------

1. Holding every untouched net as special wires inside a session read from the
   database: the router finished (5 markers) and the session crashed
   (signal 11) before the database was written.
2. The same hold in a scratch session read from the DEF, the routed nets read
   back into the database: 3,398 nets routed, 0 router markers, but the
   sign-off run found 530 corner-spacing and 60 end-of-line violations and 7
   shorts on M2 to M6 between new wires and held ones, and 4 LVS shorts (held
   clock wires over new cells' pins, when clock nets were held beside new
   cells). The router does not check those rules against special nets.
3. ``read_def -incremental`` of the routed nets' DEF entries reads no nets;
   the stage now builds each wire from its DEF entry with the wire encoder.

Sign-off
--------

The whole run of ``imlay_frr-eco`` (``make eco-signoff-run SIGNOFF_CORES=8``)::

    FAIL  rebuilt      fail handoff/imlay_frr_eco/imlay_frr_eco_func.sdc: differs from build/eco/imlay_frr/6_final.sdc
    FAIL  frozen       fail listed: 1 frozen.except names that match no change: FILLER*
    PASS  drc          3 of 3 items passed
    PASS  lvs, routing, equiv, rtl, crossings, slack, clocks, electrical, ir, mutants, gatesim, faults, goals, levels
    ERROR record       (no row for imlay_frr-eco in runs/signoff.csv yet)
    SIGNOFF FAIL imlay_frr-eco (not signed off): 30 passed; failed: frozen, rebuilt, record

The committed SDC was that of an earlier route, and the ``except`` named fill,
which ``frozen`` does not count as a change. After ``make handoff`` and the
``except`` taken out, ``--only frozen,rebuilt`` passed both (4 of 4 and 1 of 1
items). No whole run has passed yet.

==========================  =================  ==================
Figure                      Release 1.0 top    ECO'd top
==========================  =================  ==================
Cells added                 \-                 410 (346 + 64)
Nets rerouted (frozen)      \-                 1,046
Cells moved, removed        \-                 0, 0
Setup slack, worst (ns)     +0.022             +0.020
Hold slack, worst (ns)      +0.005             +0.002 (FF)
IR drop, VDD                1.176%             1.176%
Cell area (um2)             3,156              3,216
Power (mW)                  216.9              217.0
Clock insertion SS/FF (ps)  571.7 / 363.7      573.4 / 366.4
Clock skew SS/FF (ps)       68.2 / 56.6        67.7 / 57.9
==========================  =================  ==================

Clock insertion and skew are those of the flow's clock reports
(reports/6_final_clock_SS.txt and _FF.txt); the new registers arrive at SS
within 0.3 ps of the window of release 1.0's top registers (471.7 to 533.8
ps), the latest at 534.1 ps. The own checks on the ECO'd top all passed:
scan shift (every chain, with chain 34 grown to 813 flops), four-state, flat
timing (worst hold inside the top +1.0 ps at FF, a release 1.0 scan path whose
margin was 6.7 ps), clock report, budgets, cell figures, IR across levels and
the boundary check.

.. image:: imlay_frr_eco_cells.png

The ECO's cells (green: logic stage, yellow: repair buffers) in the top's
logic strip.

.. image:: imlay_frr_eco_routed.png
