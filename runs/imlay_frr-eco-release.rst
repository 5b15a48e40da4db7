Release 1.1 build from a clean checkout
=======================================

This build signs off release 1.1. A fresh clone of commit 4b822f2, with its
build link pointing to an empty folder, ran ``make lane-views top-final``
from 11:01 to 13:27 UTC: 58 minutes of lane stages and 87 of top stages, the
thread counts fixed in the makefiles. The checkout was then moved to commit
607313a, the release candidate, which changes no input of a release 1.0
stage (it adds the D9 bench case, the route stage's via check, the
``cells_added`` bound of 420 and the side-by-side ``make signoff``), and ran::

    make signoff SIGNOFF_CORES=6 ECO_SIGNOFF_ARGS=--record

which found all 55 release 1.0 stages up to date and ran the rest from
14:05 UTC. ``signoff run --release`` followed on the same checkout, on the
lane (tree clean) and on the ECO'd top (with the row that the ECO's whole
run had recorded in ``runs/signoff.csv``, uncommitted there and committed
with this record).

Release 1.0.1 repeated
----------------------

Against release 1.0.1's manifest, the lane's netlist, SDC, LEF and three
Liberty views and the top's netlist and SDC are the same bytes. The six SPEF
files differ only in their ``*DATE`` line, and KLayout's ``LayoutDiff``
finds both GDS files identical to those of the release 1.0.1 build.

Runs
----

The lane's whole run and the ECO's stages ran side by side, then the two
tops' chains, each run at ``-j 6``:

=====================================  ==========================================  ==================
Run                                    Result                                      Log
=====================================  ==========================================  ==================
Lane, whole run                        SIGNOFF PASS, 31 checks                     ``lane.log``
ECO stages (``make eco-final``)        done, 80 minutes of stage time              ``eco_stages.log``
Release 1.0 top, IR alone and whole    SIGNOFF PASS, 32 checks                     ``top.log``
Release 1.0 top, own checks            every check passed                          ``top.log``
ECO'd top, IR alone and whole          SIGNOFF PASS, 32 checks                                 ``eco.log``
ECO'd top, own checks                  every check passed                                   ``eco.log``
Lane, ``--release``                    SIGNOFF PASS, 31 checks                              \-
ECO'd top, ``--release``               SIGNOFF PASS, 33 checks                               \-
=====================================  ==========================================  ==================

The logs are in ``build/signoff/logs``. The lane's and the release 1.0 top's
figures equal their rows in ``runs/signoff.csv``, which their ``record``
checks compared. The ECO'd top's whole run was made with ``--record`` and
wrote the ``imlay_frr-eco`` row, the only row it changes.

The ECO
-------

The logic stage added 346 cells and 612 touched nets. The route stage's
router changed 937 nets in one round and left 0 markers, and every changed
net was read back with the word-for-word check. The repair stage found 31
hold endpoints at FF (worst -48 ps), added 64 buffers and resized or removed
no cell, and its incremental route changed 244 nets with 0 markers.

::

    eco_2_route: done in 2179 s
    eco_3_repair: done in 1685 s
    Round 1 of eco_route: 612 nets listed, 937 nets changed by the router
    [INFO RSZ-0046] Found 31 endpoints with hold violations.
    Repair added 64 cells and resized 0 of the ECO's own

The scratch router sessions ran from empty here, since this build folder
had none of their results, and gave the same nets and cells as the build of
record.

Compared with the record of commit 32d1cc7
------------------------------------------

Every figure of the ECO'd top's whole run equals that of the build of record
(record *Drain ECO on the routed release 1.0 top*, working tree at 32d1cc7):
the same slacks in both modes at SS, TT and FF, the same IR drop, clock
arrivals, skew and slew, coverage, mutants, power, 410 cells added and 1,046
nets rerouted. The route stage's new via check, added since, found nothing
to stop on. The whole run now passes ``frozen`` and ``rebuilt``, which
failed in the build of record for the reasons given there, and ``goals``
with ``cells_added`` held to 420.

.. image:: imlay_frr_eco_routed.png

The routed ECO'd top. This build's ``6_image`` stage wrote the same bytes as
the picture of the build of record, and its ``6_eco_image`` stage the same
picture of the ECO's cells (``imlay_frr_eco_cells.png``).
