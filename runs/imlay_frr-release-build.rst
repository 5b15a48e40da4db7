Release 1.0 build from an empty folder
======================================

``make signoff`` ran on a fresh checkout of commit dbfbd55 with an empty build
folder, from 12:28 to 15:49 UTC. Beside it ran the test command of CI on
another checkout (ten minutes, during the lane's routing) and, during its own
checks, the release runs below. It built the lane (47 minutes of stage time, 8 threads a
stage), then the top (73 minutes; 4 threads a stage, 8 in detailed routing),
then ran ``make sources-check``, the lane's whole sign-off run, the top's IR
run alone (``make top-ir``), the top's whole run and ``make own-checks``. The
longest stages::

    lane 5_2_route: done in 852 s      top 5_2_route: done in 1502 s
    lane 5_3_eco: done in 837 s        top 5_3_eco: done in 1608 s
    lane 5_1_grt: done in 479 s        top 5_1_grt: done in 455 s

Its sign-off lines::

    SIGNOFF PASS frr_lane: 31 passed; not applicable: frozen, antenna, levels
    PASS  ir           2 of 2 items passed, 198 s      (make top-ir)
    SIGNOFF PASS imlay_frr: 32 passed; not applicable: frozen, antenna

and every own check printed its PASS line (flat timing, clock report, cell
figures, budget report, IR across both levels, boundary check, scan shift and
the four-state run). The generated documents ``doc/flat_timing.rst``,
``doc/clock_report.rst`` and ``doc/budgets.rst`` came out equal to the
committed ones.

Against the build of record *Clean build of both levels at f46e967, and the
dummy-load leaf split*, whose top was continued from its tree stage on a copy:

- Equal bytes: both levels' ``1_synth.v``, ``6_final.v``, ``6_final.def`` and
  ``6_final.sdc``, the lane's LEF and its Liberty at SS, TT and FF, and the
  top's ``4_1_cts.odb`` and bump sources.
- The SPEF files differ only in their ``*DATE`` line.
- The GDS files differ in bytes, and KLayout's layout comparison
  (``LayoutDiff``) finds both levels' layouts identical.
- Every figure of both whole runs' ``report.json`` is equal, except the
  bench's wall time (``rtl_simulation_s``).
- Some intermediate databases (``5_1_grt.odb``, ``5_2_route.odb``,
  ``5_3_eco.odb`` of the top) differ in bytes; their final results do not.
  What differs inside them was not looked into.

The checkout was then moved to commit 0320543, which changes only documents,
records and the manifest; ``make lane-views top-final`` reported every stage
up to date. There ``signoff run --release`` ran on both levels (lane on 4 jobs,
top on 6)::

    SIGNOFF PASS frr_lane: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS imlay_frr: 32 passed; not applicable: frozen, antenna

with the same survivors as the release runs of the earlier build (lane 29 of
30 and 19 of 20 in control, top 29 of 30 and 20 of 20). ``make handoff`` wrote
``handoff/manifest.tsv`` with commit 0320543; against the earlier manifest
only the GDS and SPEF digests changed.

.. image:: imlay_frr_release_build.png
