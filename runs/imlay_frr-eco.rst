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
timing (worst hold inside the top +2.3 ps at FF, on a release 1.0 scan path
whose margin was 6.7 ps), clock report, budgets, cell figures, IR across levels
and the boundary check. An earlier route of the ECO, which held the untouched
nets as special wires, had left +1.0 ps on a path of the same kind.

Hold on a release 1.0 scan path
-------------------------------

The worst hold inside the top at FF runs from
``u_liveness_monitor.u_status_sync.stage1[15]_reg/QN`` through two hold
buffers to ``u_counters0.packets_sum[48]_reg/SI``. The same path was read in
the flat run of both tops (``report_checks -path_delay min
-format full_clock_expanded``, FF, functional mode):

===================================================  ============  ===========
Point                                                Release 1.0   ECO'd top
===================================================  ============  ===========
Data arrival at the scan input (ps)                  357.8         358.6
Capture clock at ``packets_sum[48]_reg/CLK`` (ps)    359.6         364.8
Load of ``clock_tap_gate_counters0_sum_gate`` (fF)   7.2           10.4
Delay to the clock gate's ``GCLK`` (ps)              22.1          24.4
Slack (ps)                                           6.7           2.3
===================================================  ============  ===========

The data path and its cells are unchanged, and the launch clock is 0.8 ps
later. The capture clock is 5.2 ps later, because the clock tap chain that
feeds ``u_counters0``'s summing clock gate gained coupling capacitance. Its
last net grew from 4.9 to 8.1 fF in the FF SPEF, of which 3.2 fF couples to
the ECO's new mask read nets (``eco_read_mask_28_net`` 2.3 fF,
``eco_read_mask_17_net`` 0.9 fF) and 1.4 fF to two release 1.0 nets that
gained ECO loads and were routed again (``_05311_``, ``_05313_``). The two
nets before it gained 1.0 and 0.6 fF from the ECO's ``eco_lane_live_next``
and ``eco_read_data`` nets. None of the tap chain's nets was routed again;
the two gated nets after the clock gate were, at their pin access only, for
0.1 ps.

The tap chain runs through the west arm beside the command engine, where the
ECO's logic stands, and the router put the new wires on the nearest free
tracks at the kit's spacing, as release 1.0's router did for the chain's other
neighbours (``net11006`` couples 2.8 fF to it in both builds). Keeping the
ECO's wires a track away from release 1.0's clock nets would take a spacing
rule on those nets, which their present neighbours break, so the router would
move release 1.0 nets to meet it. The stages were left as they are; the hold
target is met with 2.3 ps.

Read-back check
---------------

The route stage reads each changed net from the router's DEF into the
database and writes it out again, and stops if any net's routing words
differ. ``make eco-splice-spoiled`` reads back one net of the first round
(``_00011_``) three times from a copy of the router's DEF: as written, with
the second point of its first path moved off the path's axis, and with its
first ``VIA12`` swapped for ``VIA23``::

    READ _00011_
    Planted: net _00011_, "ROUTED M4 ( 29772 226428 ) ( 29868 * )" made "ROUTED M4 ( 29772 226428 ) ( 29868 226500 )"
    STOPPED _00011_: eco_splice: 1 of 1 nets differ from build/eco/checks/splice_spoiled/point.def once read in, first _00011_
    Planted: net _00011_, its first VIA12 made VIA23
    STOPPED _00011_: eco_encode_wire: _00011_ has a via VIA23 of M2 and M3 on M1

The swapped via first stopped the stage with a string error that named no net
(``basic_string: construction from null is not valid``), so the reader now
checks that each via joins the layer of its path. A point moved along its
path's axis, or a via swapped for another of the same layers, is read back
as written and passes this check, since the database then holds what the
DEF says. Such a route is judged by sign-off's routing, DRC and LVS checks.
The check itself failed once, as it must, with the reader of commit 32d1cc7,
whose error message named no net (it printed the net on a line of its own
before stopping)::

    FAIL eco-splice-spoiled: the point plant stopped without naming its net

.. image:: imlay_frr_eco_cells.png

The ECO's cells (green: logic stage, yellow: repair buffers) in the top's
logic strip.

.. image:: imlay_frr_eco_routed.png
