Written views that depend on the run
====================================

A clean build of release 1.0 (``make signoff`` on a fresh clone of bfe3caf,
with an empty build folder, ``SIGNOFF_CORES=4``) on a host other than the one
that built the release gave every figure of the README and passing own checks,
but not sign-off::

    FAIL  rebuilt      4 of 5 items passed, 1 s
            fail handoff/frr_lane/frr_lane_func.sdc: differs from build/frr_lane/6_final.sdc
    SIGNOFF FAIL frr_lane (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, antenna, levels
    FAIL  levels       0 of 1 items passed, 0 s
    SIGNOFF FAIL imlay_frr (not signed off): 31 passed; failed: levels; not applicable: frozen, antenna

Cause
-----

The two files differ only in the order of the memories' derates. The
committed file has the early and late derate of ``fakeram_256x128`` first
(lines 4768 to 4771), then those of ``fakeram7_256x32``; the rebuild wrote
``fakeram7_256x32`` first. Each pair appears twice, because the final stage
reads the slow and the fast Liberty, and each corner's copy of a memory's
typical view is a library cell of its own with the same name.

OpenSTA's ``write_sdc`` writes the global derates, then those of nets,
instances and library cells by walking maps keyed by the objects' addresses
(``WriteSdc::writeDeratings`` in OpenSTA's ``sdc/WriteSdc.cc``, read for this
record). The order of the library cells therefore follows where the run
allocated the Liberty data, which differs between hosts. Every other section
of the file is written in port order or sorted by name: port delays by pin
and clock, exceptions, case analysis and constants by pin name, loads and
driving cells by port. The top's SDC passed only because it derates one
memory name, so its repeated lines are the same text in either order.

The lane's other views were read for the same cause. ``write_abstract_lef``
writes the database's pins and obstructions in database order.
``write_timing_model`` builds the Liberty arcs port by port, and keys its
per-port maps by clock edge and by output pin; the lane has one clock edge and
no input-to-output arcs (its Liberty holds 685 setup, 685 hold and 894
clock-to-output arcs, all related to ``clk``), so each map holds one key. No
other written view depends on the run.

Fix
---

``flow/scripts/final.tcl`` puts the derates that name an object into a fixed
order right after ``write_sdc``: a stable sort on the object's text, which
keeps every line, so the file means the same and each memory's derates still
name both corner libraries. The procedure stops if those lines are not one
block. Fed the committed file and a copy with the other order, it wrote the
same bytes for both; fed a copy with a line between the derates, it stopped
with its error.

The stages that read ``final.tcl`` are each level's ``6_final``; by the stage
inputs in the makefiles, on a build folder that holds release 1.0 the change
reruns the lane's ``6_final``, ``6_gds``, ``6_image`` and its three view
stages, and the top's ``6_final``, its two clock reports, ``6_gds`` and
``6_image``. The top's other stages read the lane's views by content, which
come out the same. This was read, not run: the build below started from an
empty folder.

Clean build
-----------

``make signoff`` ran from an empty build folder on a fresh clone of 44c8754
(the fix) from 23:17 UTC; the lane took 53 minutes of stage time and the top
91, at the makefiles' thread counts, beside other work. Against release 1.0's
manifest (from its own clean build):

- Equal bytes: both levels' ``6_final.v``, the lane's LEF and its Liberty at
  SS, TT and FF, and the top's func SDC.
- The SPEF files of both levels equal those of release 1.0 but for their
  ``*DATE`` line: with release 1.0's date line put back (the lane's stage time
  13:13:28 to 13:13:30 and the top's 14:26:39 to 14:26:41), each file gives
  the manifest's SHA-256.
- The lane's func SDC differs from the committed one only in the order of the
  four derate pairs, the fixed order above.

In that build's own sign-off run the lane failed ``rebuilt`` on the old
committed SDC, as expected, and the run was stopped.

Sign-off of release 1.0.1
-------------------------

Commit cdf1859 (release 1.0.1) commits the lane's func SDC from this build.
The checkout was moved there and ``make signoff`` ran again on the same build
folder: every stage was up to date, and its sign-off steps gave::

    SIGNOFF PASS frr_lane: 31 passed; not applicable: frozen, antenna, levels
    PASS  ir           2 of 2 items passed, 252 s      (make top-ir)
    SIGNOFF PASS imlay_frr: 32 passed; not applicable: frozen, antenna

and every own check passed (flat timing, clock report, cell figures, budget
report, IR across both levels, boundary check, scan shift and the four-state
run). Beside it, at the same commit,
``signoff run --release`` gave::

    SIGNOFF PASS frr_lane: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS imlay_frr: 32 passed; not applicable: frozen, antenna

with the survivors of release 1.0 (lane: the repair list index bit 8 and the
write port's ``~pending`` term; top: the counter adder's long carry). Runs of
both levels with ``--record`` wrote runs/signoff.csv again with every figure as recorded. The own
checks regenerated the flat timing, clock and budget documents with the new
stage stamps and otherwise the same text, committed in bc3a934, where ``make
handoff`` wrote the manifest. Against release 1.0's manifest the digests of
the lane's func SDC, both GDS files, the SPEF files and the two documents
changed, and the stamps of the ``6_final`` and later stages. The GDS files
were not compared with release 1.0's layout, whose files are not on this
machine.

The routed top of this build (its picture stage, ``6_image``):

.. image:: imlay_frr_sdc_order.png
