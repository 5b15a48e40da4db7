imlay_frr power grid for the measured west-arm density
======================================================

The first whole sign-off run of the top (record *imlay_frr on the signed-off
lane and its first whole sign-off runs*) measured a static drop of 4.36% on
VDD and 3.26% on VSS, against the top's share of 1.2%. The worst cells were the
counter RAMs in the north-west of the west arm, and feeding every M9 strap
still left 2.87%, so the drop lay below the bumps.

Cause
-----

Sign-off's power report of that run gives each counter RAM 5.85 mW from its
Liberty view at the bench's activity, and its IR analysis adds the plan's
1.5 mW for each 64x64 RAM, so each RAM draws 7.35 mW (10.5 mA at 0.7 V) from
a footprint of 8.36 x 28 um. The eight RAMs draw 59 mW, five times the 1.5 mW
each that review finding R10 assumed when it put the arm at 1.9 W/mm2. The
partitions draw 38.3 mW each. The rest of the top draws under 7 mW.

The drop was traced layer by layer with OpenROAD's ``analyze_power_grid`` on
the placed database of that run, with the grid rebuilt by the grid script
under test, the sign-off run's instance powers, the bumps stage's sources and
the extraction rules' sheet and cut resistances. This study reproduced sign-off's
figure (4.35% against 4.36% on VDD) and was not committed. Setting one
layer's resistance to almost zero showed where the voltage fell:

=======  ===================  =======  ===================
Layer    VDD drop without it  Layer    VDD drop without it
=======  ===================  =======  ===================
(none)   4.35%                V4       3.82%
M4       3.75%                V5       4.16%
M5       3.08%                V6       4.31%
M6       3.02%                V7       4.30%
M7       3.19%                V8       4.23%
M8       3.56%                M9       3.25%
=======  ===================  =======  ===================

Every metal layer from M4 to M9 carried part of it, so no single strap
fixed it. The core grid gave each RAM one or two 0.12 um M5 straps across its
18 VDD pins, M6 straps of 0.288 um every 5.4 um and M7 straps every 10.8 um,
and the mesh had 1.6 um M8 and M9 straps every 10.8 um per rail.

Fix
---

Each change was judged on the same study before the flow was run again:

===================================================================  ========  ========
Grid                                                                 VDD       VSS
===================================================================  ========  ========
Core grid only (first whole run's grid)                              4.33%     3.24%
RAM grid: M5 0.504 um every 1.536 um, M6 and M7 0.544 um every 2.16  1.48%     1.42%
As above, M7 every 4.32 um                                           1.72%     1.71%
RAM grid with M5 0.312 um every 3.072 um and M6, M7 every 4.32 um    2.38%     2.04%
RAM grid, mesh straps 2.0 um wide                                    1.30%     1.16%
RAM grid, mesh 2.0 um, M7 over the partitions every 5.4 um           1.25%     1.16%
RAM grid, mesh 1.6 um every 5.4 um, M7 over the partitions 5.4 um    0.74%     0.43%
RAM grid with M5 0.312 um and M6 0.416 um, mesh as above             0.82%     0.47%
===================================================================  ========  ========

The 2.0 um mesh straps were dropped, because the M8 and M9 spacing rule asks
for 1.0 um beside a strap over 1.0 um wide, which a 5.4 um pitch cannot give
at that width. The chosen grid (seventh row) is in the top's grid script:

- a macro grid over each counter RAM with M5 straps of 0.504 um at the pins'
  own 1.536 um pitch, and M6 and M7 straps of 0.544 um every 2.16 um,
  joined from M4 to M8,
- M7 straps over each partition every 5.4 um, twice the core's density,
  joined to the partition's M6 pins and to M8,
- the M8 and M9 mesh at 1.6 um every 5.4 um per rail, and a bump every six M9
  straps, which keeps the 32.4 um bump step per rail with VSS half a step
  off VDD in both directions.

The worst VDD drop then moves from the RAMs to the partitions' supply pins
(0.74% at ``u_lane0``). Over the RAMs the grid takes about two thirds of M5
and half of M6 and M7, which only the RAMs' own side pins and the wires
passing over them use.

=====================  =====================  =====================
Figure                 First whole run        Study, chosen grid
=====================  =====================  =====================
VDD drop               4.36% (sign-off)       0.74%
VSS rise               3.26% (sign-off)       0.43%
Worst VDD instance     ``u_counters3`` RAM    ``u_lane0``
=====================  =====================  =====================

.. image:: imlay_frr_grid_before.png

.. image:: imlay_frr_grid_after.png

The two maps show the VDD drop on M2 for the first whole run's grid (30.3 mV
at the top of the scale) and for the chosen grid (5.2 mV). The RAMs and
partitions themselves are blank, since only the rails are drawn.

Not checked here
----------------

The study ran on the placed database, without the clock tree, repair buffers
and fill of a routed one. Sign-off's ``ir`` on the routed top is the judgment,
and the drop across both levels is the sum of the top's drop at each
partition's pins and the partition's own drop, which the project's own
``ir-levels`` check adds up.
