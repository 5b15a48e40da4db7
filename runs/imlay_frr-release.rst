Clean build of both levels at f46e967, and the dummy-load leaf split
====================================================================

The lane was built from an empty build folder on a fresh checkout of commit
f46e967 (``make lane-views``, 52 minutes on 8 threads). Its memory taps are
chosen for 40 ps of lead; lane stage ``4_abstract_slow`` reports leads of 36.9
to 38.6 ps at SS (with derates), and the views equal those of the trial lane
in record *frr_lane memory clock lead on extracted wires* byte for byte. The
lane's whole sign-off run gave SIGNOFF PASS on 30 checks: setup +0.061 ns,
hold +0.007, +0.008 and +0.004 ns at SS, TT and FF, IR drop 0.654% (VDD) and
0.744% (VSS), clock-pin slew 34.3 ps at TT.

The top on that lane (``make top-final``, 60 minutes) passed 30 checks in its
whole run and failed ``clocks``::

    slew/func/TT fail 75.666 ps (at most 60), u_counters2.event_bytes[0]_reg/CLK; 3 of 3523 pins over

and the budget report failed once::

    FAIL budget_report: func at FF, u_lane2 top_outputs hold 10.5 ps over at rep_bytes[0]

Both came from one net. ``clknet_3_3_0_clock_tap_lane1`` (a BUFx12f at
(118, 177) um) drove ten registers from x = 111 to 192 um and the tree
builder's dummy load ``clkload3``. The register at the far end took 21 ps of
wire delay at TT and 72 ps of slew, and its late clock raised the hold
requirement on the lane 2 pin that it captures. The tree stage splits leaf
nets wider than 30 um, but took a net with any load other than a register or
clock gate for an inner net, so this one was left whole. Commit c39b658 counts
dummy loads as sinks that move with their run. The tree stage then split
eight nets (five before), this one into three runs.

The top was rebuilt from ``4_1_cts`` at commit c39b658 on a copy of the build
(the earlier stages and the lane were up to date by their input stamps):

=============================================  ==================  ==================
Figure                                         First top build     From c39b658
=============================================  ==================  ==================
Setup slack, sign-off, SS                      +0.009 ns (flow)    +0.022 ns
Hold slack, sign-off, SS, TT, FF               \-                  +0.023, +0.012, +0.005 ns
Clock-pin slew, TT                             75.7 ps             36.6 ps
Budget, ``u_lane2`` ``rep_*``, hold at FF      -10.5 ps            kept
Budget, least margin of any group and context  -10.5 ps            +3.2 ps (``u_lane3`` ``out_data[181]``)
IR drop, top, VDD and VSS                      1.175%, 0.805%      1.176%, 0.805%
Flat setup at SS, hold at SS and FF            \-                  +33.2, +20.7, +4.3 ps
Skew and insertion, both levels, SS            \-                  74.5, 569.9 ps
Counter RAM lead, SS                           34.2 to 38.9 (flow)  34.0 to 36.8 ps
IR sum across both levels, VDD and VSS         \-                  1.391%, 1.135%
Hold buffers, top                              3.72%               3.95%
=============================================  ==================  ==================

The top's whole run gave SIGNOFF PASS on 31 checks, and every own check passed
(``make -k own-checks``).

Release runs and hand-off
-------------------------

On the same build, at commit dbfbd55 (whose flow inputs equal those of
c39b658; ``make lane-views top-final`` reported every stage up to date),
``signoff run --release`` ran on both levels side by side, the lane on 4 jobs
and the top on 8 (about 22 minutes). Their last lines::

    SIGNOFF PASS frr_lane: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS imlay_frr: 32 passed; not applicable: frozen, antenna

A release counts only the bench of the design file, so the lane's own bench
(``tb/frr_lane_tb.sv``) does not count there, and the lane's control draw
keeps a survivor that that bench catches::

    note: survivor 91 (control): rtl/lane/frr_lane_write_port.sv:41: u_write_port.pending stuck at 0 in '~pending', in the logic of u_write_port.accept

Mutants caught: lane 29 of 30 and 19 of 20 in control, top 29 of 30 and 20 of
20. ``make handoff`` then copied the 20 views (358,204,161 bytes) and wrote
``handoff/manifest.tsv``; the kept LEF, Liberty and SDC files equal the
committed ones.

.. image:: imlay_frr_release.png
