Imlay-FRR release 1.2.1
=======================

Release 1.2.1 is commit 26b0741 of this repository; the README names it.
The commit after it adds only the hand-off manifest that ``make handoff``
wrote on the release checkout at 26b0741, the results of the ``--release``
runs, and names the release here and in the README. It mends two faults of release 1.2's top that appear when a
reset pulse holds no rising edge of its own clock, as an ECO on the routed
top of release 1.2. The lane partition is release 1.0.1's, and releases
1.0.1, 1.1 and 1.2 stay buildable from the same commit.

What changes, and why
---------------------

*Imlay-FRR interface*, section "Resets", lets you assert either reset at any
time, and gives no minimum pulse width.

An APB reset pulse that falls between the setup and access edges of a
COMMAND write, and rises before the access edge, holds the APB registers in
reset on two ``apb_clk`` edges only, after the write has completed and the
request has risen. The busy flag that the APB side keeps over a reset was
loaded from the core's busy state, which had not yet crossed back, so
``STATUS`` read busy 0 while the engine still ran the command. A command
written then was accepted, and the engine acknowledged its request when the
first command finished: a counter read returned the earlier capture, and a
table write was reported done without being made. In release 1.2.1 the APB
side keeps the request of the last two cycles, and a request seen there
during the reset sets the busy flag, so busy reads 1 until the engine is
idle and commands meanwhile get ``apb_slverr``. The engine also withdraws a
command whose request falls before it finishes, and reads the request as low
until it is back in idle, so it never acknowledges a request that is not the
one it runs.

A core reset pulse with no ``clk`` edge inside holds the top's units in
reset on two edges. The lanes' reset comes one and two registers later, so
the last result that leaves a lane before its reset sent its repair event to
the counters after their reset had ended, and a count read 1 after the
reset. In release 1.2.1 the counters' event register is held in reset by
the lane's top register too, so the event is dropped whatever the length of
the reset.

No documented timing moves: the seventh-edge rule, ``out_valid`` low from
the fifth edge, ``apb_ready`` falling on the third edge after the fall and
rising on the fifth after the rise, and the drop of a COMMAND write that
completes on the edge at which the APB registers enter reset.
*Imlay-FRR specification*, sections "Repair counters" and "APB reset
alone", describe both mends, and rows T1 and T2 of *Imlay-FRR design
review* give the failing cases.

The RTL change is ``eco/reset.patch``, applied by ``make reset-src`` after
release 1.2's patches to a copy of its own. The layout is the stages of
``flow/imlay_frr_reset/`` on the routed release 1.2 top:

=============  ==================================================================
Stage          Work
=============  ==================================================================
eco_1_logic    Adds the mends as 23 cells (3 scan flops, 19 gates and a
               buffer), placed beside the cells they connect to without
               moving a cell of release 1.2, hangs each new register on its
               neighbour's clock leaf and stitches it into a chain of its
               clock. The lane's reset joins the reset input of the AND that
               feeds each event register, so the path from the lane gains
               no cell; lane 3's lane reset, 176 um from its AND, is
               buffered halfway
eco_2_route    Release 1.1's route stage on the touched nets
eco_3_repair   Release 1.1's hold repair by added buffers on the extracted
               wires
6_final        Fill, extraction, views, clock reports, GDS and pictures
=============  ==================================================================

The bench
---------

The locked bench is unchanged. ``tests/reset_pulse_tb.sv`` holds the cases
of both faults and runs as an extra bench of the configuration
``imlay_frr-reset``. Run ``apb_reset_pulse`` sweeps a 1.5 ns ``apb_rst_n``
pulse over seven slots between the ``apb_clk`` edges around a table write's
COMMAND write, with every lane at full rate. Run ``core_reset_pulse`` sweeps a
100 ps ``rst_n`` pulse over four offsets in the ``clk`` cycle and six edges
for the last results, with traffic in all four lanes. ``make reset-test``
runs the locked bench and both runs on the mended copy, and ``make
reset-pulse-before`` runs both on release 1.2's copy, where each must fail.

The build
---------

Every figure of release 1.2.1 below comes from one development build folder.
It was built from an empty folder with the committed files: release 1.0.1's
lane and top, and the release 1.1 and 1.2 stages, at commits e253912 to
a08a689, whose inputs of those stages are the release commits' own (the
netlists of the three tops have the hashes of release 1.2's hand-off
manifest). The release 1.2.1 stages ran on it with the inputs of commit
aec3d2a.

================================  ==========================================
Run                               Result
================================  ==========================================
Lane, whole run                   SIGNOFF PASS, 31 checks
Release 1.0.1 top, whole run      SIGNOFF PASS, 32 checks, own checks pass
Release 1.1 top, whole run        SIGNOFF PASS, 33 checks
Release 1.2 top, whole run        SIGNOFF PASS, 33 checks
Release 1.2.1 top, whole run      SIGNOFF PASS, 32 checks (``record`` not
(``--record``)                    applicable while it writes the row)
Release 1.2.1 top, own checks     every check passed, and every planted
                                  fault failed its check
================================  ==========================================

``signoff run --release`` then passed on a checkout of the release commit
26b0741 itself, with the same build folder: on the lane (SIGNOFF PASS, 31
checks) and on the release 1.2.1 top (SIGNOFF PASS, 33 checks, ``record``
comparing the committed row). A first release run of the top, started at
the same moment as the lane's, failed its ``levels`` check ("no run of its
own has judged this GDS"), since the lane's run had just emptied the lane's
report folder; it was stopped and run again once the lane's run had ended.

The hand-off manifest of this release (``handoff/manifest.tsv``, written at
26b0741) lists 47 files: the views of the lane and of the release 1.0.1,
1.1, 1.2 and 1.2.1 tops, and the generated reports. Against release 1.2's
manifest, the netlists, LEF, Liberty, SDC and reports of releases 1.0.1 to
1.2 have the same SHA-256 sums; their GDS and SPEF files, written again by
this build, have new sums, which were not traced further. Release 1.3 is
not declared, so its views stay out of the manifest.

Figures
-------

Slacks are sign-off's, with extracted parasitics and 5% OCV, in ns. Release
1.2's figures are those of its own release build (*Imlay-FRR release 1.2*);
this build's whole run of the release 1.2 top gave the same slacks, power and
cell area.

=========================================  =================  =====================  =====================  ============================
Target                                     Limit              Release 1.2 top        Release 1.2.1 top      Run
=========================================  =================  =====================  =====================  ============================
Setup, func, SS                            at least 0         +0.020                 +0.020                 whole run
Setup, func, FF                            at least 0         +0.298                 +0.298                 whole run
Setup, shift, SS                           at least 0         +0.109                 +0.109                 whole run
Setup, shift, FF                           at least 0         +0.428                 +0.428                 whole run
Hold, func, SS                             at least 0         +0.022                 +0.009                 whole run
Hold, func, FF                             at least 0         +0.002                 +0.002                 whole run
Hold, shift, SS                            at least 0         +0.022                 +0.009                 whole run
Hold, shift, FF                            at least 0         +0.002                 +0.002                 whole run
IR drop at the top, VDD and VSS            at most 1.2%       0.736%, 0.418%         0.736%, 0.391%         ``make reset-top-ir``
IR drop across both levels, VDD and VSS    at most 2%         1.390%, 1.135%         1.390%, 1.135%         ``make reset-ir-levels``
Clock insertion, ``clk``, SS and FF        595 ps             573.3, 371.0 ps        573.3, 370.9 ps        ``make reset-clock-report``
Clock skew, ``clk``, SS and FF             100 ps             76.7, 58.1 ps          76.6, 58.1 ps          ``make reset-clock-report``
Counter RAM clock lead, SS                 30 to 40 ps        31.6 to 39.2 ps        31.6 to 39.3 ps        ``make reset-clock-report``
Counter RAM clock lead, FF                 under 40 ps        23.1 to 28.3 ps        23.1 to 28.3 ps        ``make reset-clock-report``
Clock-pin slew, TT                         at most 60 ps      38.2 ps                38.2 ps                whole run
Budgets, func setup at SS (least margin)   every budget kept  +9.8 ps                +8.1 ps                ``make reset-budget-report``
Budgets, func hold at FF (least margin)    every budget kept  +1.8 ps                +1.9 ps                ``make reset-budget-report``
Budgets, shift setup at SS (least margin)  every budget kept  +105.0 ps              +105.1 ps              ``make reset-budget-report``
Budgets, shift hold at FF (least margin)   every budget kept  +17.0 ps               +18.2 ps               ``make reset-budget-report``
Hold buffers, share of cell area           under 10%          4.07%                  4.08%                  ``make reset-cell-figures``
SLVT cells                                 at most 25%        0%                     0%                     ``make reset-cell-figures``
Scan chains                                every chain        37, longest 813 flops  37, longest 814 flops  ``make reset-scan-shift``
Four-state                                 no unknown output  pass                   pass                   ``make reset-four-state``
Flat timing, worst setup at SS             at least 0         +31.6 ps               +31.6 ps               ``make reset-flat-timing``
Flat timing, worst hold at FF              at least 0         +2.4 ps                +2.4 ps                ``make reset-flat-timing``
Coverage, lines and branches               90%                99.5%, 99.3%           99.5%, 99.3%           whole run
Mutants, all and control                   85%, 70%           29 of 30, 20 of 20     29 of 30, 20 of 20     whole run
Throughput                                 4,180 M headers/s  4,184                  4,184                  whole run
Power, sustained workload                  at most 195 mW     174.2 mW               174.2 mW               whole run (``goals``)
Cells added                                at most 40         \-                     29 (23 + 6)            whole run (``goals``)
Cells removed                              0                  \-                     0                      whole run (``goals``)
Cells moved                                0                  \-                     0                      whole run (``goals``)
Nets rerouted                              \-                 \-                     81                     whole run (``frozen``)
Cell area                                  \-                 3,223 um2              3,226 um2              whole run
=========================================  =================  =====================  =====================  ============================

Cells added, removed and moved, and nets rerouted, are counted against the
routed release 1.2 top. The 29 added cells are the logic stage's 23 (3 scan
flops, 19 gates and lane 3's lane reset buffer) and 6 hold buffers of the
repair stage. Functional hold at SS fell from +0.022 to +0.009 ns; the
worst path was not read.

Building
--------

``make reset-final`` builds the release 1.2.1 top in
``build/reset/imlay_frr`` on release 1.2's, and ``make signoff`` builds it
after the release 1.2 stages and signs it off after the release 1.2 top,
with its own checks (``make reset-own-checks``, ``make reset-spoiled``).
``make handoff`` copies its views into ``handoff/imlay_frr_reset/``.

Open
----

- Functional hold at SS is +0.009 ns, against +0.022 ns in release 1.2, and
  the worst hold path was not read.
- The engine's withdrawal is not reached from the ports while the APB side's
  busy flag holds, so no bench run tells it apart from release 1.2's engine.
- The release 1.2.1 top was not run over the bench's throughput window; it
  holds the release 1.0.1 lane, which misses its 0.8% VSS share there
  (README, section *Status*).
- The items of release 1.2 stand (*Imlay-FRR release 1.2*, and the README).
