imlay_frr on the signed-off lane and its first whole sign-off runs
==================================================================

This record covers two runs of ``signoff run`` on the top. The first was on
the top of *imlay_frr scan chains, clock tree and routing*, which was built on
the earlier lane's views, with the partition's GDS and views from that lane.
The second was on the top rebuilt from synthesis on the views of the lane
that passes sign-off (record *frr_lane second route and whole sign-off run*),
with a 30% slew and capacitance margin at global route in place of 20%.
Both were made from the scripts of the commit that adds this record.

.. image:: imlay_frr_signoff.png
   :width: 480

First whole run
---------------

The first run passed lock, design, bench, coverage, gatesim (every bench run
on the top's synthesized and final netlists, the partitions as their RTL,
from three random starts and from all ones), size, equiv, rtl, placement,
macros, grid, routing, lvs, corners, parasitics, slack (42 items: setup,
hold, pulse width and period in both modes at SS, TT and FF), power, sdc,
constrained and exceptions. It failed on:

- structure: ``apb_addr[1:0]`` are unread, since every register is a word at
  a word-aligned address. They are now listed as allowed with that reason,
  and the allowance for the partitions' constant byte-count bits, which the
  top cannot see through the partition's view, was taken out.
- crossings: the configuration listed none. The entries now name the
  port-status synchronizers, the command handshake and reset-state
  synchronizers, both resets, the APB staging registers and the counter
  snapshot as qualified data, and the scan inputs as static in ``func``. A
  rerun of crossings and structure alone on the same database then passed.
- electrical: two pins 19 ps over the 0.32 ns slew limit at SS, on a
  table-write wire to ``lane_tw_data[662]_reg``. The slew and capacitance
  margin at global route was raised from 20% to 30% for the rebuild.
- clocks: five clock pins of ``u_counters3`` at 61.7 ps of slew at TT,
  against 60 ps.
- ir: 4.36% on VDD and 3.26% on VSS, at the counter RAMs of lane 3 in the
  north-west corner of the west arm, against 1.2%. Fed at every M9 strap
  instead of the bumps, an earlier timing and layout run read 2.87%, so most
  of the drop lies below M9, in the grid that reaches the RAMs' M4 supply
  pins. The south arm stays under 0.6%.

It also failed levels, since it found the earlier lane's failing run
(build/signoff/lane_full) for that GDS, and record, since runs/signoff.csv
had no row for the top. DRC passed, in 45 minutes of the run's 48, and so
did mutants (27 of 30 and 20 of 20) and the goal of 4,180 M headers/s.

Rebuilt top
-----------

The clock figures come from the flow's clock reports at each stage.

===============================  =========  =========  =========  =========  =========  =========
Figure                           CTS, SS    CTS, FF    Global     Global     Extracted  Extracted
                                                       route, SS  route, FF  SS         FF
===============================  =========  =========  =========  =========  =========  =========
Partition pins skew (ps)         5.4        2.8        12.9       10.5       2.9        1.8
Top less partition flops (ps)    +5.8       -9.9       +20.6      +0.2       +13.7      -3.7
Counter RAM lead (ps)            34.2-36.8  23.7-26.2  42.4-45.6  24.6-33.1  35.3-49.8  25.9-34.6
Skew across both levels (ps)     56.1       50.5       74.5       62.8       88.0       71.7
Latest insertion (ps)            533.8      330.3      589.2      373.1      578.0      368.4
===============================  =========  =========  =========  =========  =========  =========

The tap chains are tuned on placement estimates alone, so the top's registers
and RAMs drift on the routed wires: five of the eight RAMs lead by more than
40 ps at SS. A trim by size on global-route parasitics, as the lane does for
its memories, is the next step.

The project's clock report on the flat extracted design at SS
(``make clock-report``) gives 89.1 ps of skew across both levels, a latest
arrival of 576.9 ps and the partitions' latency 3.2 to 5.1 ps over the 216.7
ps that the top assumed, all within their limits. Flat timing
(``make flat-timing``), with each partition as its routed netlist and SPEF:

===========  ==========  ===========  ===========
Mode         Setup, SS   Hold, SS     Hold, FF
===========  ==========  ===========  ===========
func         +34.8 ps    +11.8 ps     +1.7 ps
shift        +164.9 ps   +22.3 ps     +6.5 ps
===========  ==========  ===========  ===========

The flow's final report gave setup -0.007 ns at SS, on one endpoint::

    scan_out[30] (output)                 941.00  947.56   -6.56 (VIOLATED)

It is the functional-mode bound of one period on the scan outputs, from lane
3's chain across the south arm to the west edge. The scan ports carry no data
in that mode. Hold was +0.013 ns at SS and +0.004 ns at FF, and the hold
buffers 3.34% of cell area. Detailed routing took 3,272 s on 8 threads and
ended with 0 violations.

The whole run of the rebuilt top ended with::

    SIGNOFF FAIL imlay_frr (not signed off): 25 passed; failed: slack, electrical; open: ir, clocks; not applicable: frozen, antenna, rebuilt, faults, record

Among its 25 passes are drc (36 minutes), lvs, gatesim, equiv, rtl,
crossings, structure, electrical at a 30% margin, mutants and levels, which
read the lane's passing run on the same GDS. It failed on slack, only on the
``scan_out[30]`` bound above, and on electrical's pending row, which no longer
covers a miss and has been removed. Open on their pending rows: ir, 4.36% on
VDD and 3.26% on VSS at the same counter RAMs as before, and clocks, 64.9 ps
of slew at TT on 2 clock pins of ``u_counters3``. Its figures are in
runs/signoff.csv.
