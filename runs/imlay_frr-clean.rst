Clean build of both levels, and the boundary register swap
==========================================================

Both levels were built from an empty build folder on a fresh checkout of
commit e3aa7ea, whose flow is that of commit 129fa0a: the lane by ``make
lane-views`` (45 minutes on 8 threads, with the new lane trim stage), then the
top by ``make top-final`` on that lane (78 minutes; detailed routing 25
minutes and the routed ECO 34 on 8 threads, the other stages on 4). The lane's
whole sign-off run gave SIGNOFF PASS on 29 checks and renewed its rows in
runs/signoff.csv. Its memory clock lead is the subject of record *frr_lane
memory clock lead on extracted wires*.

The top on the clean lane
-------------------------

=============================================  =================================
Figure (flow reports, SS unless named)         Top stage ``6_final``
=============================================  =================================
Setup slack, extracted                         +0.016 ns
Hold slack, extracted, SS and FF               +0.017, +0.006 ns
Hold buffers                                   4.08% of cell area
Routed ECO                                     85 hold buffers, 0 markers
Counter RAM lead, trim session (flow measure)  33.3 to 39.5 ps, no swap
Skew and latest insertion, both levels         61.4 and 554.5 ps (SS), 54.4 and 359.5 ps (FF)
=============================================  =================================

The project's own checks on this build passed, except the budget report.
Flat timing gave +15.6 ps of setup at SS and +3.7 ps of hold at FF, the clock
report 30.7 to 36.8 ps of counter RAM lead at SS with 66.2 ps of skew and
558.7 ps of insertion, and the IR sum across both levels 1.397% on VDD
(``u_lane0``). Lane 1's reset, 149.8 ps over its setup budget in record
*imlay_frr routed on the rebuilt lane, and the counter RAM trim*, now took
160.6 ps of its 300 ps, since synthesis keeps the liveness monitor's start
flop apart. The budget report failed at FF on three table-write inputs::

    row u_lane0 top_inputs {tw_data[67]} 18.3 20 -1.7 332
    row u_lane1 top_inputs {tw_data[37]} 19.9 20 -0.1 332
    row u_lane2 top_inputs {tw_data[69]} 18.6 20 -1.4 332

Each of these inputs is driven by its lane's boundary register through one
inverter over a few microns, and the register is LVT. The top's hold repair
reads the partition's timing view, which asks the data to arrive 115.2 ps after
the ``clk`` pin at FF (``library hold time`` in the view's check), while the
budget asks for 20 ps after the lane's mean clock, about 40 ps later. Repair
therefore saw 22.4 ps of slack on ``u_lane0/tw_data[24]`` and added nothing
to these paths.

The boundary register swap
--------------------------

A new stage, ``5_5_boundary``, follows the trim. It extracts the routed wires
in a session of its own, finds the register behind each of the partitions'
top-side inputs by tracing back through buffers and inverters, and swaps LVT
ones for their RVT twins. The twin has the same footprint and pins, so no wire
changes. The stage and the stages after it were run at later commits on copies
of the clean build, where ``make top-final`` found every earlier stage up to
date.

The first version (commit 2e2edde) swapped all 1,328 registers (one for each
top-side input, as the boundary check also counts) in 36 seconds, with the top
session's worst setup slack unchanged at +0.016 ns. At FF the three inputs
then arrived 6.5 to 6.6 ps later (``u_lane0/tw_data[67]`` 327.5 to 334.1 ps),
and kept 5.6 to 7.1 ps of their hold budget in the budget report. At SS, though, the
swap slowed one input of lane 3 by 51.6 ps, which drives a long wire::

    row u_lane3 top_inputs {tw_data[234]} 299.1 300 0.9 332      (247.5 before the swap)

The top's whole sign-off run on that build passed 30 checks and failed
``faults`` on one planted fault, whose own check could not run on the clean
copy of the project::

    error ir_levels_lane3_ground: the command fails without the fault: FAIL ir_levels: missing build/signoff/imlay_frr_ir/ir/VDD.log

Sign-off's copies of the project leave the analysis logs out, so the IR sum now
reads the net and the supply from the analysis script, and fails on one set to
0.75 V. The stage now also puts back a register whose partition pins it
reaches more than 35 ps later at SS. Every swap costs 28 to 35 ps there, so a
20 ps bound put back all of them. At 35 ps the stage kept 1,319 swaps and put
back nine (commit 8abb1f0).

Results
-------

The top's whole sign-off run at commit 8abb1f0 passed 30 checks and failed
``faults`` on the same planted fault: the analysis scripts that the IR sum then
read were left out of the clean copy too. ``make top-ir`` now copies both IR
runs' reports and voltage files into ``build/checks/ir_inputs``, which the IR
sum and its fault read, and the supply check takes each rail's drop in mV over
its drop in percent. The fault also spoils the top's report with its voltage
file, since the IR sum compares the two and a spoiled file alone failed that
comparison and never reached the sum. A run of ``faults`` alone then passed 9
of 9, and the whole run at commit 02244b4 gave SIGNOFF PASS on 31 checks::

    PASS  faults       9 of 9 items passed, 303 s
    SIGNOFF PASS imlay_frr: 31 passed; not applicable: frozen, antenna, record

Every own check passed on this build (``make -k own-checks``): flat timing,
the clock report, the cell figures, the budget report, the IR sum, the
boundary check, the scan shift and the four-state run.

=============================================  ===================  ===================
Figure                                         Before the swap      After (8abb1f0)
=============================================  ===================  ===================
Setup slack, sign-off, SS                      +0.016 ns            +0.016 ns
Hold slack, sign-off, SS, TT, FF               not kept             +0.017, +0.009, +0.006 ns
Boundary registers in RVT                      0                    1,319 of 1,328
Budget, top-side inputs, hold at FF            -1.7 ps (u_lane0)    +5.6 ps (u_lane0)
Budget, top-side inputs, setup at SS           +52.5 ps (u_lane3)   +52.9 ps (u_lane3)
Budget, least margin of any group and context  -1.7 ps              +3.3 ps (``out_data[825]``, hold at FF)
Flat setup at SS, hold at SS and FF            +15.6, +16.6, +3.7   +15.6, +16.6, +3.7 ps
Counter RAM lead, flat clock report            30.7 to 36.8 ps      30.6 to 36.7 ps
Skew and insertion, both levels, SS            66.2, 558.7 ps       66.2, 558.7 ps
IR sum across both levels, VDD and VSS         1.397%, 1.140%       1.397%, 1.140%
Hold buffers, top                              4.08%                4.08%
=============================================  ===================  ===================

The swap left the flat figures as they were. The whole run on the build before
the swap was stopped once its budget report had failed, so its figures were not
kept. ``signoff run --release`` on this build at commit 02244b4 gave SIGNOFF
PASS on 31 checks for the lane and 32 for the top. What was not run: a single
``make signoff`` from an empty build folder at one commit.

.. image:: imlay_frr_clean.png
