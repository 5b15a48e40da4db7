frr_lane memory clock lead on extracted wires
=============================================

The lane of record *frr_lane rebuilt on the budgets of the first routed top*
passed sign-off, but its flow report gave the four memories 13.1 to 30.6 ps of
lead on the flops at SS, against the plan's 30 to 40 ps. The memory taps were
last sized on global-route parasitics, and detailed routing moved them. This
record holds two lane builds that followed.

Clean build: taps sized on the extracted wires
----------------------------------------------

The routed ECO now sizes each memory's tap and drive buffers on the extracted
wires, and a trim stage (``5_4_trim``) after it swaps them between LVT and RVT
on a fresh extraction. This build was made from an empty build folder by
``make lane-views`` at commit 129fa0a, and its whole sign-off run gave SIGNOFF
PASS (29 checks). The ECO's sizing lines::

    ECO sized u_group_table.u_macro_clock_tap2679 as BUFx4f_ASAP7_75t_R and ..._drive2678 as BUFx6f_ASAP7_75t_L: lead 18.6 ps before, 37.5 ps after (aim 39.0)
    ECO sized u_member_table.u_macro_clock_tap2681 as BUFx12f_ASAP7_75t_L and ..._drive2680 as BUFx12f_ASAP7_75t_L: lead 31.9 ps before, 31.9 ps after (aim 39.0)

Three memories came within the window, and the member table did not. Its tap
was chosen at the tree stage on ``clknet_3_4_0_clk_regs``, and the strongest
buffers on that net left it 7 ps short. A second cause lay in the measure.
The sizing steps run with both corners loaded and read late arrivals, while
the flow's clock figures and the flat clock report read arrivals midway
between early and late. On the final database the two differ by 4.4 ps for
the member table::

    clock_arrival      u_member_table.u_macro/clk mean 240.8 arrival 213.5 lead 27.4
    clock_late_arrival u_member_table.u_macro/clk mean 261.3 arrival 229.6 lead 31.7

Trial build: taps chosen for 40 ps
----------------------------------

The tree stage now chooses taps for 40 ps on placement estimates, the sizing
steps aim 4.5 ps higher in late arrivals (``memory_late_offset``), and the
trim measures midway arrivals. The routed ECO sources the global route's
sizing script on the extracted wires instead of a copy of its loop. On a copy
of the clean build, the lane was rebuilt from synthesis with these settings
(commit c603a12). Every memory then hung on ``clknet_1_1_0_clk_regs``, and the
global route's sizing left them at 38.7 to 41.8 ps in late arrivals.

The trim made no swap in either build. A swap of one chain buffer moves the
arrival by 10 to 12 ps, more than any memory's distance from the target::

    after swap arrival 212.1772155 slew 37.679966     (tap BUFx2 L to R, from 201.8)
    after swap arrival 213.45504 slew 45.260353       (drive BUFx8 L to R, from 201.8)

========================================  ==================  ==================
Figure (6_final, SS unless named)         Clean build         Trial build
========================================  ==================  ==================
Memory lead, midway (group, member)       30.7, 27.3 ps       38.6, 38.4 ps
Memory lead, midway (repair tables)       34.0, 32.5 ps       38.0, 36.9 ps
Memory lead at FF, for reference          16.9 to 30.4 ps     21.9 to 26.3 ps
Setup slack                               +0.034 ns           +0.061 ns
Hold slack, SS and FF                     +0.009, +0.004 ns   +0.008, +0.004 ns
Flop skew                                 23.4 ps             26.5 ps
Hold buffers                              7.89%               7.86%
========================================  ==================  ==================

The trial lane's whole sign-off run (``signoff run signoff/frr_lane.toml``)
passed 29 checks and failed two that compare it with the committed lane:
``rebuilt``, since its Liberty views are new, and ``record``, since its setup
slack is more than 2% from runs/signoff.csv. The top of record *Clean build
of both levels, and the boundary register swap* was built on the clean build's
lane, so the trial's settings reach a top only in the next build.

.. image:: frr_lane_memory_lead.png
