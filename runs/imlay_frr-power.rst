Counter RAM clock gating on the routed release 1.1 top
======================================================

Release 1.2 gates the read and write clocks of the eight counter RAMs
(``fakeregfile_64x64``) with their enables, as an ECO on the routed top of
release 1.1. The lane partition and the function are unchanged.

Power of release 1.1
--------------------

Every figure of this section comes from the release 1.1 build (commit
607313a, released as b9416cd), whole sign-off run ``imlay_frr-eco``, power
check at TT on the ``workload`` bench run: 35,451 ``clk`` cycles at 0.941 ns,
33,359.861 ns in all, with the activity of the final netlist and 100% of its
79,052 pins annotated.

How the total is formed
~~~~~~~~~~~~~~~~~~~~~~~

``power_mw`` (217.02 mW) has three parts. The first is the sum of
``power/instances.tsv``, 52.75 mW, which holds every cell of the top and the
counter RAMs' power by their Liberty view, and lists the four lanes at 0. The
second is each ``frr_lane`` at the 38.07 mW of the lane's own whole run, 152.27
mW for the four. The third is the ``power.macro_mw`` entry of the top's limits,
1.5 mW for each ``fakeregfile_64x64``, which sign-off adds to every instance
of the RAM, 12.00 mW for the eight. That entry was set for the IR analysis. It
is a fixed figure, so no clock gating changes it.

The instances were grouped by cell and name. The counter RAMs are the
``fakeregfile_64x64`` cells. The top's clock tree is the cells named
``clock_*`` (source, trunk, H-tree and tap chains), the tree builder's
``clkbuf_*`` buffers and ``clkload*`` dummy loads, and the ``ICG*`` clock
gates. The registers are the ``SDFH*`` and ``DFF*`` cells, and the rest is
other logic, fill and tap cells included. The clock, register and logic sums
equal the power check's own ``clock_power_mw``, ``sequential_power_mw`` and
``combinational_power_mw`` within 0.1 uW.

===============================  ===========  ======  =============================================
Group                            Power (mW)   Share   Made of
===============================  ===========  ======  =============================================
Lanes                            152.273      70.16%  4 x 38.068 mW of the lane's own run
Counter RAMs                     58.793       27.09%  45.739 mW clock pins, 1.031 mW leakage,
                                                      0.023 mW other pins, 12.000 mW
                                                      ``power.macro_mw``
Top clock tree                   2.664        1.23%   Tree builder's buffers and loads 1.44 mW,
                                                      tap chains 1.00 mW (counter RAM chains
                                                      0.54 mW), H-tree and trunk 0.22 mW,
                                                      18 clock gates 0.005 mW
Top registers                    1.870        0.86%   3,588 scan flops and 4 reset synchronizer
                                                      flops
Other logic                      1.423        0.66%   Port buffers 1.13 mW, gates 0.14 mW,
                                                      placement, hold and wire buffers 0.15 mW
Total                            217.023      100%
===============================  ===========  ======  =============================================

The sums of ``power/instances.tsv`` by group, in mW, and two of its rows
(digits shortened)::

    group      cells    internal  switching  leakage  total
    ram            8     45.7598     0.0024   1.0312  46.7934
    clock        683      1.2362     1.4261   0.0020   2.6643
    register    3592      1.8299     0.0330   0.0066   1.8695
    logic      99497      0.5800     0.8312   0.0114   1.4225
    lane           4      0          0        0        0
    all       103784                                  52.7497

    u_counters0.u_packets.u_macro  fakeregfile_64x64  0.005719974637  1.378e-07  0.0001289  0.005849012639
    u_lane0                        frr_lane           0.0             0.0        0.0        0.0

The RAM's view charges its clock pins on every edge. Each of ``rclk`` and
``wclk`` has one ``internal_power`` group with no ``when`` condition, 1.345 pJ
on the rising and on the falling edge at either input slew. ``ren_in`` and
``wen_in`` have only their own 0.013 pJ per transition, so the clock energy
does not depend on the enables::

    pin(rclk)   {
        direction : input;
        capacitance : 0.025;
        clock : true;
        min_period           : 0.157 ;
        internal_power(){
            rise_power(fakeregfile_64x64_energy_template_clkslew) {
                index_1 ("0.009, 0.227");
                values ("1.345, 1.345")

``wclk`` has the same lines. At the workload's 2.1254e9 clock transitions per
second each pin draws 2.859 mW, so the 16 pins draw 45.739 mW, 21.1% of the
top's total. A RAM's other pins add 2.7 uW of internal power.

Enables in the workload
~~~~~~~~~~~~~~~~~~~~~~~

The enable counts come from the activity of the same run
(``activity/activity.tcl``), whose bench run counted each net's time high over
the whole workload. ``ren_in`` and ``wen_in`` change only after a ``clk``
edge, so the time high divided by the period is the number of cycles with
the enable high.

=========================  ===========  ======  ============  ======
RAM                        Read cycles  Share   Write cycles  Share
=========================  ===========  ======  ============  ======
``u_counters0.u_packets``  2,467        6.96%   2,463         6.95%
``u_counters0.u_bytes``    2,467        6.96%   2,463         6.95%
``u_counters1.u_packets``  2,475        6.98%   2,471         6.97%
``u_counters1.u_bytes``    2,475        6.98%   2,471         6.97%
``u_counters2.u_packets``  2,479        6.99%   2,474         6.98%
``u_counters2.u_bytes``    2,479        6.99%   2,474         6.98%
``u_counters3.u_packets``  2,476        6.98%   2,471         6.97%
``u_counters3.u_bytes``    2,476        6.98%   2,471         6.97%
=========================  ===========  ======  ============  ======

The shares are of all 35,451 cycles. The bench run reported these results::

    bench: lane 0: 10435 results, 2463 repaired, 1267 dropped
    bench: lane 1: 10435 results, 2471 repaired, 1268 dropped
    bench: lane 2: 10435 results, 2474 repaired, 1264 dropped
    bench: lane 3: 10435 results, 2471 repaired, 1264 dropped

Each lane's write cycles equal its repaired results exactly, and its read
cycles exceed them by its counter reads (4 in lanes 0 and 1, 5 in lanes 2 and
3). Traffic starts at edge 21,636, after reset, the table writes and the
bring-up. The enables are high in about 17.9% of the cycles from there on, and
in 7.0% of the whole run that the power check averages over.

Expected saving
~~~~~~~~~~~~~~~

With each pin gated by its own enable, a pin is clocked only in the cycles in
the table above, so it keeps 7% of its power. The gates and buffers were
costed with OpenSTA on a netlist of one RAM with its two gates, TT libraries,
no wire load and the workload's enable densities. An ``ICGx2_ASAP7_75t_L``
takes 0.66 uW, and the gated ``BUFx12f`` behind it 1.3 uW. The chain buffer
that feeds two gates draws 1.1 uW more than with one pin-edge buffer. The
eight pin-edge buffers that go, each driving both pins of its RAM, drew
0.259 mW, mostly in switching the pins' 50 fF.

============================================  ==========  ====================
Item                                          Change      Basis
============================================  ==========  ====================
16 RAM clock pins at 7% of their cycles       -42.549 mW  enable counts above
8 pin-edge buffers removed                    -0.259 mW   ``instances.tsv``
16 gates, 16 gated buffers, 8 chain loads     +0.041 mW   OpenSTA, TT
Net change                                    -42.77 mW
Release 1.2 estimate                          174.3 mW    217.02 - 42.77
============================================  ==========  ====================

The first estimate of this change put the RAM clock pins at about 46 mW and
the saving at 35 mW. The pins' 45.74 mW agrees within 1%. The saving does not,
because the first estimate kept the pins running in 23.6% of the cycles, the
share of lane 0's results that were repaired. The power check averages over every cycle of
the workload, and the enables are high in 7.0% of those, so the saving is
about 22% larger, 42.8 mW. The RAMs' 12 mW of ``power.macro_mw`` stays in the
total.

=============  =================  =======================
Group (mW)     Release 1.1 run    Release 1.2 estimate
=============  =================  =======================
Lanes          152.273            152.273
Counter RAMs   58.793             16.244
Top clock      2.664              2.446
Registers      1.870              1.870
Other logic    1.423              1.423
Total          217.023            174.26
=============  =================  =======================

The estimate leaves out two smaller items. Chain buffers that the gates
bypass are removed with the pin-edge buffers, each a few microwatts, at most
about 0.2 mW for three a RAM. Hold buffers that the ECO adds take under 0.1
uW each at the workload's activity. The whole run of release 1.2 replaces
this estimate.

The saving is that of the RAM's timing view, whose clock energy is the same
with the enables low. A compiled register file already draws less on a
clock edge without an enable, so in silicon the gating saves less than 42.8
mW. The view gives no figure for that.

Where the gates take the clock
------------------------------

In release 1.1 each counter RAM is clocked by a chain of four to six buffers
from the top's clock source, ending in one BUFx12f at the RAM's pin edge that
drives both ``rclk`` and ``wclk``. The pins arrive 38.0 to 41.0 ps ahead of
the mean of the top's registers at SS (507.4 ps) and 24.3 to 30.3 ps ahead
at FF (318.2 ps), from the release 1.1 clock reports
(``reports/6_final_clock_SS.txt`` and ``_FF.txt`` of the release 1.1 build).

A gate with a BUFx12f behind it is slower than the pin-edge buffer it
replaces, so the cut point and the gate's place were found on the start
database by the gate stage itself (``flow/imlay_frr_power/gates.tcl``),
which times every gated pin with the release 1.1 SPEF and estimates only the
changed nets. Its estimate was checked once against a routed and extracted
trial with ICGx2 gates at the pin edge and the clock from the chain buffer
ahead of the pin-edge buffer: the stage estimated 476 to 486 ps at SS, the
extracted wires gave 475 to 485 ps.

=====================================  ============  =============  ==========
Plan (ICGx2_ASAP7_75t_L, BUFx12f)      Lead SS (ps)  Lead FF (ps)   Trial
=====================================  ============  =============  ==========
Clock from the buffer ahead of the     21.3 to 31.0  15.4 to 22.5   routed
pin-edge buffer, gates at the pin
Clock one buffer earlier, gates at     36.1 to 55.0                 estimated
the pin
Clock one buffer earlier, gates at     16.5 to 30.6                 estimated
that buffer
ICGx4DC gates, clock as in the first   8.3 to 25.5                  estimated
ICGx1 (RVT) gates, clock one buffer    16.8 to 38.8                 estimated
earlier, gates at the pin
=====================================  ============  =============  ==========

No single cut point holds every RAM between 30 and 40 ps at SS, since the
chains differ in length and buffer size. The gates therefore take the clock
one buffer earlier for every RAM (the pin-edge buffer and the buffer ahead
of it are removed, 16 cells), and each RAM's pair of gates is placed on the
line from the last kept chain buffer to its pin edge, at the fraction that
brings its lead to about 35 ps. The BUFx12f stays at the pin edge. The
fractions stand in ``flow/imlay_frr_power/settings.tcl``.

=========================  ========  ===========  ===========  ==========
RAM                        Fraction  Lead SS      Lead FF      Slew SS
                                     read, write  read, write  (ps)
=========================  ========  ===========  ===========  ==========
``u_counters0.u_packets``  0.24      32.3, 31.8   24.1, 23.7   27.3, 27.9
``u_counters0.u_bytes``    0.53      33.6, 35.8   26.4, 27.7   27.9, 27.1
``u_counters1.u_packets``  0.85      34.1, 33.4   22.8, 22.6   27.1, 26.8
``u_counters1.u_bytes``    0.78      37.5, 37.2   27.0, 27.0   26.9, 26.5
``u_counters2.u_packets``  0.55      36.1, 33.9   26.6, 25.6   28.4, 27.4
``u_counters2.u_bytes``    0.27      35.6, 34.8   27.5, 27.0   26.9, 27.5
``u_counters3.u_packets``  0.68      34.1, 33.9   27.0, 26.8   26.8, 27.3
``u_counters3.u_bytes``    0.94      36.7, 36.2   27.4, 27.1   26.1, 26.6
=========================  ========  ===========  ===========  ==========

These are the gate stage's estimates before the first routed run of this
plan. The gates' enables have 337.7 ps of setup slack at SS. The worst RAM
write data path, from ``rdata_out`` through the adder to ``wdata_in``, which
loses the clock path below the gates from its common part, has 35.2 ps at
SS with the lane views.

The gate size of the review's plan (an ICGx5 of about 70 ps, replacing part
of the chain) rests on a gate that drives the RAM pin. With a BUFx12f behind
it, an ICGx2 adds about 20 ps at SS and the BUFx12f about 30 ps, so the gate
and its buffer replace one chain buffer and the pin-edge buffer.

Cells added and removed
~~~~~~~~~~~~~~~~~~~~~~~

The bounds were set before the first routed run of this plan:

- removed: 16, the eight pin-edge buffers and the eight chain buffers ahead
  of them;
- added: at most 62, that is 16 gates and 16 pin-edge buffers, up to 6 leaf
  buffers for release 1.1's new registers, and 24 hold buffers. Four RAM
  inputs had under 15 ps of hold slack at FF in release 1.1 and the FF lead
  falls by up to 2.9 ps (about three buffers each, 12), and new clock nets
  beside the counter blocks' tap chains are counted at four endpoints of
  three buffers each (12), as the release 1.1 ECO took 4.4 ps from a scan
  path there.

Release 1.1's new registers on the clock tree
---------------------------------------------

The release 1.1 logic stage hung each new register on the nearest leaf of
the top's registers, four to a leaf, whatever the leaf already drove. On the
extracted release 1.1 top, 21 leaf nets carry new registers, all driven by
BUFx12f cells, and two of them are over the 45 ps slew to which the flow
trims the top's tap chains at SS:

================================================  ===========  ============  =====================================
Leaf                                              Loads (new)  Slew SS, TT   Cause
================================================  ===========  ============  =====================================
``clkbuf_leaf_18_clock_tap_lane0_split1_out``     21 (4)       64.8, 58.9    ``drain_mask[38,40,41,43]`` 37 to 46
                                                                             um west of the driver, span 48.1 um
``clknet_leaf_8_clock_tap_lane0``                 28 (4)       49.8, 42.7    ``drain_mask[59..62]`` about 33 um
                                                                             east of the driver
================================================  ===========  ============  =====================================

The nearby leaves with drive to spare clock their registers 28 to 50 ps
earlier, which would take hold from the moved registers' scan links, and one
other leaf clocks partition boundary registers. The gate stage therefore
puts each group behind one new leaf buffer beside it, fed from the old leaf
driver's input so that it keeps the same number of levels, and sized to the
old leaf's delay (``flow/imlay_frr_power/rehang.tcl``). Its report
(``reports/rehang.txt``), with the new nets estimated::

  register                     leaf before                                slew  arrival   leaf after                                     slew  arrival
  drain_mask\[43\]_reg         clkbuf_leaf_18_clock_tap_lane0_split1_out  64.8    534.1   clkbuf_leaf_18_clock_tap_lane0_split1_rehang_out  25.2  512.3
  drain_mask\[60\]_reg         clknet_leaf_8_clock_tap_lane0              49.8    523.8   clkbuf_leaf_8_clock_tap_lane0_rehang_out       16.9    507.1
  window of the top registers 471.7 to 533.8 ps; 2 buffers added, 6 nets changed

The moved registers arrive 16 to 22 ps earlier, inside the window of the
top's registers at SS and FF. Their scan links were repaired for hold at the
old arrival, and on the estimated wires ``drain_mask[60]``'s link falls from
+20.0 to -4.7 ps at FF, which the repair stage must mend.

Setup budget margin of release 1.1
----------------------------------

The least functional setup budget margin fell from +11.4 ps in release 1.0 to
+7.4 ps in release 1.1, at ``u_lane0`` ``out_data[618]``. The lane's own
figure (342.1 ps) and the path after the lane's output buffer are the same in
both; no new cell or rerouted net lies on it. Two clock shifts make up the
4.06 ps:

- 2.25 ps: lane 0's clock arrives later. The H-tree's west branch net grew
  from 24.91 to 26.00 fF, mostly by coupling to new ECO nets
  (``eco_read_mask_13_net`` 0.59 fF, ``eco_lane_live_next_16_19_net`` 0.29
  fF, four more about 0.1 fF), and the slew at ``clock_htree_leaf0/A`` rose
  from 64.80 to 68.72 ps: 1.48 ps more on the wire, 0.59 ps in the leaf
  buffer and 0.16 ps in the branch buffer.
- 1.81 ps: the top's output delay now counts from another register. The
  budget takes the register nearest the mean clock arrival, and the ECO moved
  the mean, from ``u_lane2/header[0][263]_reg`` (544.57 ps in release 1.1) to
  ``u_lane1/stage8_outer_header[212]_reg`` (542.76 ps).

Both were read on the extracted release 1.1 top against release 1.0's; no
fix was tried.

First routed run of the plan
----------------------------

The stages ran on a copy of the release 1.1 build folder (release 1.0.1 and
1.1 built at commit 607313a), with the plan above, the re-hung registers and
release 1.1's route and repair stages: 34 cells added by the gate stage, 58
nets to route, the route stage 1,376 s with no rule marker left, and the
repair stage 1,400 s. Repair found 30 endpoints under its 5 ps hold margin
at FF and added 29 buffers (worst -7.8 ps, ``drain_mask[56]_reg/SI``, a
scan link of a re-hung register), against 19 buffers for 26 endpoints
before repair in release 1.1.

The sign-off run of that layout under ``imlay_frr-power`` gave 31 checks
passed and two failed::

  FAIL  goals        5 of 6 items passed, 0 s
          fail cells_added: 63 (at most 62)
  figures: ... power_mw=174.21 period_ns=0.941 setup_slack_ns=0.020229 hold_slack_ns=0.002008 ...
  SIGNOFF FAIL imlay_frr-power (not signed off): 31 passed; failed: goals, record; not applicable: antenna

``record`` fails until the run is recorded. The power is 174.21 mW, within
0.1 mW of the estimate above, IR drop 0.736%, clock skew 62.8 ps and the
worst clock-pin slew 38.2 ps at TT (58.9 ps in release 1.1).

The extracted leads missed the plan's estimate by up to 12 ps, because the
gates that stand far from the pin drive a long wire with an ICGx2, and the
estimate of the gate stage reads that wire short:

=========================  ===========  ===============  ===========
RAM                        Estimate SS  Extracted SS     Extracted FF
                           read, write  read, write      read, write
=========================  ===========  ===============  ===========
``u_counters0.u_packets``  32.3, 31.8   28.3, 33.4       23.2, 23.2
``u_counters0.u_bytes``    33.6, 35.8   21.2, 30.2       21.3, 25.2
``u_counters1.u_packets``  34.1, 33.4   44.3, 43.2       28.4, 27.8
``u_counters1.u_bytes``    37.5, 37.2   46.0, 45.3       31.4, 30.9
``u_counters2.u_packets``  36.1, 33.9   38.6, 30.4       28.1, 23.8
``u_counters2.u_bytes``    35.6, 34.8   32.6, 25.6       26.4, 22.7
``u_counters3.u_packets``  34.1, 33.9   44.2, 44.5       31.6, 32.1
``u_counters3.u_bytes``    36.7, 36.2   41.7, 41.3       30.2, 30.0
=========================  ===========  ===============  ===========

The FF leads stay within the 40 ps RAM offset, and sign-off's clock and skew
checks pass, but eight pins lead by more than 40 ps at SS and five by less
than 30.

Trim on the extracted wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A gate or a pin-edge buffer can take its regular threshold twin without a
change of shape, so the routed wires stay valid. On the extracted wires of
that run, the regular twin slows a pin by 11.6 ps through the gate and by 8
ps through the BUFx12f. A trim stage (``flow/imlay_frr_power/trim.tcl``)
therefore takes, for each pin that leads by more than 40 ps, the choice of
twins that puts it nearest 35 ps. On the first run it brought the eight
early pins to 33.6 to 36.1 ps. It cannot speed a late pin, so the next run
moves the gates of the four RAMs with a late pin toward their pin edge
(fractions 0.50, 1.00, 0.75 and 0.60 for ``u_counters0.u_packets``,
``u_counters0.u_bytes``, ``u_counters2.u_packets`` and
``u_counters2.u_bytes``), where the estimate gives 42 to 46 ps, for the trim
to bring back.

Second routed run
-----------------

The second run was built at commit dc230b7 with the gates of the four late
RAMs moved toward their pin edges and the trim stage after repair. The gate
stage added 34 cells (16 gates, 16 pin-edge buffers and 2 leaf buffers),
routing took 1,550 s with no rule marker left, and repair found 27 endpoints
under its 5 ps margin at FF and added 26 buffers. The trim stage
(``reports/power_trim.txt``) gave 15 of the 32 cells their regular
threshold twins::

  pin                                    before    after  swapped
  u_counters0.u_packets.u_macro/rclk       47.7     36.9  u_counters0.u_packets.u_read_gate.u_icg
  u_counters0.u_bytes.u_macro/rclk         44.9     37.2  clock_ram_counters0_u_bytes_rclk
  u_counters2.u_bytes.u_macro/wclk         38.7     38.7
  u_counters3.u_packets.u_macro/wclk       45.4     33.5  u_counters3.u_packets.u_write_gate.u_icg
  register mean 508.1 ps at SS; 15 cells swapped; lead range 30 to 40 ps

The final clock report's section on the gates (``reports/6_final_clock_SS.txt``
and ``_FF.txt``, written by ``flow/imlay_frr_power/clock_report.tcl``)::

  16 gates; top registers mean 508.1 ps; RAM pin leads 31.8 to 38.7 ps; worst RAM pin slew 32.1 ps
  16 gates; top registers mean 318.9 ps; RAM pin leads 22.1 to 29.3 ps; worst RAM pin slew 17.1 ps

The first line is SS and the second FF. Every RAM pin's lead is within 30 to
40 ps at SS and under the 40 ps RAM offset at FF (release 1.1: 38.0 to 41.0
and 24.3 to 30.3 ps). The gates' own clock pins are slower: the chain
buffers that now drive the long wire to the gates give 27 to 72 ps of slew
there at SS (72.4 ps at both gates of ``u_counters0.u_bytes``, whose gates
stand at the pin edge), above the 45 ps to which the flow trims the top's
tap chains. Sign-off's clock checks pass; the figure is listed as open.

Every cell of the final netlist that drives nothing is one of the tree
builder's dummy loads (``clkload*``), the same 145 cells as in release 1.1,
read from both final databases with a short OpenROAD script; no chain buffer
is left driving nothing.

.. image:: imlay_frr_power_routed.png
   :alt: Routed release 1.2 top of the second run

The picture is the routed top of the second run (``imlay_frr_routed.png``
of its final stage). The gates and their buffers stand in the counter
blocks of the west arm, too small to tell apart at this scale.

The sign-off run of the second run's layout (``signoff run
signoff/imlay_frr_power.toml -j 8``)::

  PASS  frozen       5 of 5 items passed, 108 s
  PASS  power        4 of 4 items passed, 408 s
  PASS  goals        6 of 6 items passed, 0 s
  figures: ... power_mw=174.22 period_ns=0.941 setup_slack_ns=0.020231 hold_slack_ns=0.00241 ...
  SIGNOFF FAIL imlay_frr-power (not signed off): 32 passed; failed: record; not applicable: antenna

``record`` waits for the release build's recorded row. Cells added 60 of
the 62 allowed (34 by the gate stage, 26 by repair), 16 removed, none moved
or resized among release 1.1's, 180 nets rerouted, IR drop 0.736%, clock
skew 62.1 ps, worst clock-pin slew 38.3 ps at TT, mutants 29 of 30 (control
20 of 20; the survivor is release 1.0's counter adder bit).

The project's own checks on it (``make power-top-ir power-own-checks``)
passed but for the clock report, which times the two netlists flat::

  FAIL clock_report: 3 figures miss their limits: SS: u_counters2.u_bytes.u_macro/rclk lead 29.9 ps outside 30 to 40; SS: u_counters2.u_packets.u_macro/rclk lead 29.2 ps outside 30 to 40; SS: u_counters2.u_packets.u_macro/wclk lead 29.7 ps outside 30 to 40

The RAM pins arrive at the same times in the flat run as in the trim stage
(476.3 ps for ``u_counters2.u_packets.u_macro/rclk`` in both), but the flat
run's mean of the top's registers on ``clk`` is 505.5 ps against 508.1 ps in
the stage, which times the partitions by their views. In release 1.1 the two
reports differed by the same 2.6 ps (38.0 to 41.0 against 35.4 to 38.5 ps).
The trim took the three pins from 41.1, 41.6 and 43.3 ps to 31.8, 32.3 and
32.4 ps by its own mean. Judged by the flat mean, ``u_counters2.u_packets``
would have kept both pins unswapped (38.5 and 39.0 ps), but
``u_counters2.u_bytes/rclk`` reads 40.7 ps unswapped and 29.8 ps with its
buffer's twin, so the threshold swaps alone cannot place it. The next run
must take the trim's mean from the flat run, or a window shifted by the
measured difference, and move that RAM's gates by a smaller step. The miss
stands in ``signoff/pending``.

Other own-check figures: flat worst setup inside the top 32.3 ps at SS and
hold 2.4 ps at FF (release 1.1: 32.2 and 2.3 ps), least functional setup
budget margin +8.4 ps at ``u_lane0`` ``out_data[618]`` (release 1.1: +7.4
ps), IR summed across levels and the boundary check passing.

Why the two means differ
~~~~~~~~~~~~~~~~~~~~~~~~

The top registers' clock arrivals were dumped at SS from both sessions on the
second run's final top (a scratch OpenROAD session with the partitions' views,
and an OpenSTA session that links the partition's netlist and reads its
extracted wires for each copy, as the clock report does). Of the 3,066
registers, 1,111 arrive at the same time in both and the other 1,955 arrive
4.0 to 4.4 ps later with the views; the RAM pins arrive at the same times.
The registers that differ hang below the H-tree leaves that also drive a
partition's clock pin. With the views, ``clock_htree_leaf0`` drives 18.83 fF
and takes 32.25 ps; flat, it drives 17.76 fF and takes 28.78 ps. The view
gives the partition's clock pin as one lumped capacitance (15.60 fF, the
extracted ``clk`` net of the partition: 11.1 fF of wire and two BUFx12f
inputs), while the flat run reads that net as its extracted tree, 1.07 fF
less at the leaf's output and with the wire's resistance between the leaf and
the far capacitance. The views session is therefore
later by about 3.5 ps on each such leaf, and the mean of all top registers by
2.6 ps. Sign-off's own timing of the top reads the partitions by their views
(its ``clock_arrival_clk_func_SS_ns`` is 0.5081 ns, the views' mean).

Changes for the third run
~~~~~~~~~~~~~~~~~~~~~~~~~

- The trim stage judges each pin in a flat run. It writes the top's netlist
  and extracted wires of the repair stage, runs OpenSTA with the partition's
  netlist and wires through the clock report's own loader
  (``flow/imlay_frr_power/trim_flat.tcl``), chooses there the twins of each
  pin that lies outside 30 to 40 ps (below the range as well as above it),
  nearest 35 ps, and swaps them in the database. It reports the views' mean
  beside the flat one.
- ``u_counters2.u_bytes``'s gates move back from 0.60 to 0.51 of the way to
  the pin edge. From the first run (0.27: 32.6 and 25.6 ps by the views) to
  the second (0.60: 43.3 and 38.7 ps before the trim) the read pin gained
  3.2 ps and the write pin 4.0 ps for each 0.1. By the flat mean (2.6 ps
  less), both pins lie within 30 to 40 ps for fractions 0.45 to 0.58, and
  0.51 puts the read pin near 37.8 ps and the write pin near 32.5 ps without
  a swap. The other seven RAMs keep their fractions.

Third routed run
----------------

The third run was built on the development build folder with the changes
above, from the gate stage on. The gate stage added the same 34 cells and
removed the same 16. The route stage took 3,109 s in two rounds (58 nets
listed, 133 changed by the router and one rule marker left; then 2 nets
listed, 48 changed, none left), 149 nets in all. Repair found 28 endpoints
under its margin at FF (worst -8 ps before repair) and added 27 buffers, so
61 cells are added against the bound of 62. The trim stage
(``reports/power_trim.txt``) swapped 11 cells::

  Leads at SS in the flat run (ps)
  pin                                    before    after  swapped
  u_counters0.u_packets.u_macro/rclk       45.1     34.3  u_counters0.u_packets.u_read_gate.u_icg
  u_counters0.u_packets.u_macro/wclk       41.1     31.6  clock_ram_counters0_u_packets_wclk
  u_counters0.u_bytes.u_macro/rclk         42.3     34.6  clock_ram_counters0_u_bytes_rclk
  u_counters0.u_bytes.u_macro/wclk         43.4     35.8  clock_ram_counters0_u_bytes_wclk
  u_counters1.u_packets.u_macro/rclk       41.8     33.6  clock_ram_counters1_u_packets_rclk
  u_counters1.u_packets.u_macro/wclk       40.7     32.3  clock_ram_counters1_u_packets_wclk
  u_counters1.u_bytes.u_macro/rclk         43.6     35.3  clock_ram_counters1_u_bytes_rclk
  u_counters1.u_bytes.u_macro/wclk         43.1     34.7  clock_ram_counters1_u_bytes_wclk
  u_counters2.u_packets.u_macro/rclk       39.2     39.2
  u_counters2.u_packets.u_macro/wclk       39.1     39.1
  u_counters2.u_bytes.u_macro/rclk         42.7     32.2  clock_ram_counters2_u_bytes_rclk
  u_counters2.u_bytes.u_macro/wclk         35.4     35.4
  u_counters3.u_packets.u_macro/rclk       41.5     32.7  clock_ram_counters3_u_packets_rclk
  u_counters3.u_packets.u_macro/wclk       41.9     33.2  clock_ram_counters3_u_packets_wclk
  u_counters3.u_bytes.u_macro/rclk         39.1     39.1
  u_counters3.u_bytes.u_macro/wclk         38.8     38.8
  flat register mean 505.5 ps at SS over 3066 registers
  register mean 508.1 ps at SS with the partitions' views; 11 cells swapped; lead range 30 to 40 ps

``u_counters2.u_bytes`` came out 4.9 ps later on the read pin and 2.9 ps
later on the write pin than the estimate from the two earlier runs, and the
trim placed its read pin. The project's clock report on the final top
(``make power-clock-report``) passed, with leads of 31.6 to 39.2 ps at SS and
23.1 to 28.3 ps at FF. Four pins stand within 1 ps of the range's top
(``u_counters2.u_packets`` and ``u_counters3.u_bytes``, 38.8 to 39.2 ps),
where a pin with no swap sits. The flow's own report, with the views' mean,
reads 34.1 to 41.8 ps at SS and 25.0 to 30.2 ps at FF.

The release build ran the other checks on this layout; their figures are
in record *Release 1.2 build from a clean checkout*.
