Release 1.2 build from a clean checkout
=======================================

This build signs off release 1.2. Its build folder is a copy of release
1.1's build folder (release 1.0.1's lane and top built from an empty folder
at commit 4b822f2, release 1.1's ECO at 607313a), to which the development
checkout added the release 1.2 stages of the third routed run (record
*Counter RAM clock gating on the routed release 1.1 top*) with the inputs of
commit d3ae1cd, the release candidate: gate stage 56 s, route 3,109 s,
repair 1,360 s, trim 98 s, final 111 s, on 4 threads a session.

A fresh clone of d3ae1cd, with its build link pointing at that copy, ran::

    make signoff SIGNOFF_CORES=5 POWER_SIGNOFF_ARGS=--record

from 01:20 to 02:49 UTC. The stage runner found every stage of the lane and
of the three tops up to date (it compares the hashes of each stage's input
files and command), so the build ran only sign-off and the own checks: the
lane's whole run, then the chains of the release 1.0, 1.1 and 1.2 tops side
by side, each whole run at ``-j 5``.

The release 1.2 top's whole run failed ``rebuilt``::

  FAIL  rebuilt      0 of 1 items passed, 0 s
          fail handoff/imlay_frr_power/imlay_frr_power_func.sdc: differs from build/power/imlay_frr/6_final.sdc

The committed hand-off SDC was that of the second routed run. The final
stage writes each output delay against the register nearest the mean clock
arrival, and in the third run that register moved, so every
``-reference_pin`` line differs. That run was stopped; ``make signoff``
therefore ended with a failure, as its log says (``signoff: a level or an
own check failed``). Commit 4ebd277 copied the build's SDC into the hand-off
folder, as ``make handoff`` copies it, and changed nothing else. The clone,
moved to 4ebd277, ran ``make power-signoff-run POWER_SIGNOFF_ARGS=--record
SIGNOFF_CORES=5`` from 02:10 to 02:59 UTC, beside the own checks.

Runs
----

=========================================  ========================================  ===========================
Run                                        Result                                    Log
=========================================  ========================================  ===========================
Lane, whole run                            SIGNOFF PASS, 31 checks                   ``lane.log``
Release 1.0 top, IR alone and whole        SIGNOFF PASS, 32 checks                   ``top.log``
Release 1.0 top, own checks                every check passed                        ``top.log``
Release 1.1 top, IR alone and whole        SIGNOFF PASS, 33 checks                   ``eco.log``
Release 1.1 top, own checks                every check passed                        ``eco.log``
Release 1.2 top, IR alone                  PARTIAL, ``ir`` passed                    ``power.log``
Release 1.2 top, whole run at d3ae1cd      stopped after ``rebuilt`` failed          ``power.log``
Release 1.2 top, own checks                every check passed                        ``power.log``
Release 1.2 top, whole run at 4ebd277      SIGNOFF PASS, 32 checks                   ``power_whole_4ebd277.log``
=========================================  ========================================  ===========================

The logs are in ``build/signoff/logs``. The lane's and the release 1.0 and
1.1 tops' figures equal their rows in ``runs/signoff.csv``, which their
``record`` checks compared, and the own checks rewrote the release 1.0 and
1.1 tops' generated reports with the same bytes. The release 1.2 whole run
wrote the ``imlay_frr-power`` row, the only row it adds::

  PASS  frozen       5 of 5 items passed
  PASS  power        4 of 4 items passed
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS imlay_frr-power: 32 passed; not applicable: antenna, record

Its figures: power 174.221 mW, setup +0.020 ns at SS and hold +0.002 ns at
FF in both modes, 61 cells added, 16 removed, none moved or resized, 222
nets rerouted, clock-pin slew 38.2 ps at TT, clock skew 62.1 ps, IR drop
0.736%, coverage 99.5% of lines and 99.3% of branches, mutants 29 of 30 and
20 of 20, throughput 4,184 M headers/s. The third run's own figures (the
record of its run) are those of this build, which used its stages.

Release runs
------------

The clone was then moved to the release commit 6518f09, which adds to
4ebd277 only documents, the recorded row, the generated reports of the
release 1.2 top (the same bytes as this build wrote) and the picture, with a
clean tree. ``signoff run --release`` ran on both levels side by side, each
at ``-j 6`` with its own output folder, from 03:07 UTC::

  SIGNOFF PASS frr_lane: 31 passed; not applicable: frozen, antenna, levels
  PASS  mutants      2 of 2 items passed, 1210 s
  SIGNOFF PASS imlay_frr-power: 33 passed; not applicable: antenna

The top's run compared the committed ``imlay_frr-power`` row (``record``
passed). ``make handoff`` on the same checkout wrote the manifest of 38
files; every release 1.0 and 1.1 view in it has the sum of release 1.1's
manifest.

Own checks on the release 1.2 top
---------------------------------

From ``power.log`` and the reports that the checks wrote
(``doc/clock_report_power.rst``, ``doc/budgets_power.rst``,
``doc/flat_timing_power.rst``)::

  shifting 2511 cycles through 37 chains, the longest 813 flops
  SCAN PASS
  FOUR-STATE PASS (RTL and synthesized views)
  Counter RAM clock lead    30 to 40 ps at SS  31.6 to 39.2  23.1 to 28.3
  power-clock-gates: SS:16 gates; top registers mean 508.1 ps; RAM pin leads 34.1 to 41.8 ps; worst RAM pin slew 31.9 ps
  imlay_frr: hold buffers 1800, 131.2 um2, 4.07% of cell area (limit 10%); SLVT cells 0
  u_lane0  VDD     5.15  0.736     4.58   0.654    9.73  1.390
  u_lane0  VSS     2.74  0.391     5.21   0.744    7.95  1.135
  PASS ir_levels
  func SS worst setup 31.6, func FF worst hold 2.4 (flat, ps)

A short OpenROAD script read the final database: the only cells whose
outputs drive nothing are the tree builder's 145 dummy loads (``clkload*``),
the same count as in release 1.1, so no bypassed chain buffer is left.

The ``power-clock-gates`` line is the flow's report, read with the
partitions' views; the clock report's lead is the flat run's. The least
budget margins are +9.8 ps (functional setup at SS, ``u_lane0``
``out_data[618]``), +1.8 ps (functional hold at FF, ``u_lane3``
``out_data[181]``), +105.0 ps (shift setup at SS) and +17.0 ps (shift hold
at FF). The top's worst IR drop is 5.15 mV on VDD (0.736%) and 2.93 mV on VSS
(0.418%), read from the IR run's voltage files.

.. image:: imlay_frr_power_release.png
   :alt: Routed release 1.2 top

The routed release 1.2 top, the ``6_image`` stage's picture of this build
(the same bytes as the third run's). The gates stand in the counter blocks of
the west arm, too small to tell apart at this scale.
