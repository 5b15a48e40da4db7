imlay_frr routed on the rebuilt lane, and the counter RAM trim
==============================================================

The top of record *imlay_frr on the rebuilt lane, to global route* was taken
through its routed ECO and final stages, and signed off as a whole. Its clock
checks passed, and the flat clock report then showed the counter RAMs' lead
below its window. A trim stage after the ECO was added for that, and the ECO
was run again from the same routed database. This record holds both builds.

First build: the ECO alone
--------------------------

The ECO (5_3_eco, 78 minutes on 8 threads) sized the eight RAM tap chains on
the extracted wires to within 1 ps of their target, repaired one setup miss
(``scan_out[29]``, -22.9 to +11.0 ps by one threshold swap), and routed every
net again with 0 markers. The whole sign-off run (``signoff run
signoff/imlay_frr.toml``) passed 28 checks. The clock-pin slew, which had kept
``clocks`` open, now passes, so its pending row was removed. The run failed
only on that row and on three planted faults whose own checks do not yet pass
on the clean build.

The project's own checks on this build:

- Flat timing passes in both modes at SS and FF.
- The IR sum across both levels passes, at 1.397% on VDD and 1.140% on VSS
  for ``u_lane0``, against 2%. The top alone read 1.1757% on VDD and 0.806%
  on VSS.
- The boundary check, the cell figures and the scan shift pass.
- The budget report fails (see below).
- The clock report fails: the RAMs led the top flops by 25.1 to 35.3 ps at SS,
  against 30 to 40 ps, on 8 of 16 RAM clock pins.

Two causes sat behind the RAM lead:

- The full route after the ECO moved each chain's arrival by -7 to +3 ps
  against what the ECO had sized.
- The flow's reports read the leads 2.7 ps higher than the flat report. The RAM
  arrivals agree to 0.1 ps, but the top flops that share tree branches with the
  partitions arrive 4.3 ps later in the flow's sessions, because the
  partition's view loads each ``clk`` pin with 15.8 fF, against 11.3 fF
  extracted::

    acknowledge_reg/CLK  flow 481.15 554.21   flat 476.87 549.99
    u_counters0.packets_sum[9]_reg/CLK  flow 461.56 540.56   flat 461.56 540.56

Second build: ECO aimed high, then the trim
-------------------------------------------

The ECO now aims each chain 6.7 ps above the centre (4 ps for the route's
drift and 2.7 ps for the view's offset). The new 5_4_trim stage extracts the
routed wires, measures each RAM's lead midway between early and late against
every top register on ``clk``, and swaps chain buffers between LVT and RVT.
A swap keeps the footprint and the pins, so nothing is placed or routed again.
The trim takes about a minute.

==========================  =====================  =====================
Chain (flow measure, ps)    After the ECO's route  After the trim
==========================  =====================  =====================
``ram_counters0_u_bytes``   39.4 to 39.5           39.4 to 39.5
``ram_counters0_u_packets`` 38.2 to 39.1           38.2 to 39.1
``ram_counters1_u_bytes``   41.7 to 42.3           36.2 to 36.8
``ram_counters1_u_packets`` 43.1 to 44.0           36.8 to 37.7
``ram_counters2_u_bytes``   34.3 to 34.9           34.3 to 34.9
``ram_counters2_u_packets`` 35.0 to 35.9           35.0 to 35.9
``ram_counters3_u_bytes``   39.6 to 40.2           39.6 to 40.2
``ram_counters3_u_packets`` 35.3 to 36.2           35.3 to 36.2
==========================  =====================  =====================

The flow's target is 37.7 ps on its own measure (35 ps on the flat one). The
trim made two swaps. A single swap moves a chain by 4 to 9 ps, so the chains
of ``ram_counters0_u_bytes`` and ``ram_counters3_u_bytes`` were left where they
were.

=============================================  ==============  ==============
Figure (flow reports, SS unless named)         First build     Second build
=============================================  ==============  ==============
Setup slack, extracted                         +0.014 ns       +0.016 ns
Hold slack, extracted, SS and FF               +0.013, +0.004  +0.014, +0.004
Hold buffers                                   4.17%           4.16%
Skew across both levels, extracted             61.5 ps         63.2 ps
Latest insertion, extracted                    561.9 ps        561.6 ps
Counter RAM lead, flat clock report            25.1 to 35.3    not run      
=============================================  ==============  ==============

The first whole sign-off run of the second build failed ``routing`` with
about 17,000 Min_Area markers and ``lvs`` with three extra M2 shapes. The trim
had extracted the wires with ``extract_parasitics`` in the session that saves
its database, and that command drops the detailed router's patches from the
database it runs on. The trim now reads a SPEF written by an extraction session
of its own (``flow/scripts/extract.tcl``), and the trim and final stages were
run again. The second whole run on that database had passed every check up to
``ir`` and the flat timing run had passed when the machine was shut down. The
rest of that run, the clock report and the budget report were not run, and
the build was lost. The figures of the next build are in *Clean build of both
levels with the lane's memory clock trim*.

The partition budgets
---------------------

The budget report's functional run at SS found lane 1's reset 149.8 ps over
its 300 ps budget::

    u_lane1  top_inputs     332 pins, worst rst_n                  top   449.8 budget   300.0 margin  -149.8

Synthesis had merged the liveness monitor's first-cycle flag
(``u_liveness_monitor.started``), which loads the core reset alone, into lane
1's reset copy ``u_boundary1.lane_reset_n_reg``. The merged register then
drove both and was placed by the monitor at (17.3, 193.1) um, beside lane 0
and 85 um west of lane 1. The flat path still meets setup by 248 ps, since
the lane's reset flop is near its pin. Synthesis now keeps the flag apart (a
trial synthesis gave each reset copy one load). This needs a new top build.

At FF, ``u_lane0`` and ``u_lane2`` took 2.4 and 2.9 ps under their 20 ps hold
budget on ``tw_data``, and ``u_lane2`` 2.8 ps under its hold budget on
``rep_port``. The top's hold repair works against the partition's timing view
and not against the budget, and flat hold passes.

The shift runs stopped on groups that the mode does not compare and counted
``scan_en`` as untimed. Both were mistakes of the report's script, fixed
here; the shift run at SS then passed.

.. image:: imlay_frr_trim.png
