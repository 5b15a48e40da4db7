frr_lane second route and whole sign-off run
============================================

This run rebuilt the lane from synthesis to GDS with three fixes that the
first whole sign-off run called for, added a routed ECO stage for the last
slew misses, and ran every check of ``signoff run signoff/frr_lane.toml``.
Its scripts are those of commit 1042081. The views the top reads
(``frr_lane.lef`` and the slow, typical and fast Liberty) were written from
this database, one corner a session.

.. image:: frr_lane_signoff.png
   :width: 240

Causes and fixes
----------------

The first whole run's gate-level runs all failed on the final netlist, with
every result naming port 0 and next hop 0000. Equivalence showed the cause:
``u_member_table.u_macro/clk`` differed from the synthesized netlist,
because the memory clock tap had been taken from a tree net below a clock
gate, which stops the member table whenever the gate is shut. Memory taps are
now taken only from nets that hang below the root through buffers.

The ``rtl`` check failed on 49 registers. Yosys had widened the eight-entry
``length`` pipeline into two 64-bit words (``length[0][16]`` held
``length[1][0]``), so the netlist's names no longer matched the RTL's.
Synthesis now maps arrays with ``memory -nowiden`` ahead of ``synth``, and
``rtl`` passes. The cell area did not change (7,290 um2).

The memory clock sizing, now a stage of its own on global-route parasitics,
stopped the first rebuild: the repair tables' taps, chosen on placement
estimates for a 22 ps lead, reached only 27.2 and 28.4 ps with the strongest
buffers. Taps are now chosen for 30 ps and trimmed by size, and all four
memories came out at 33.5 to 37.2 ps ahead of the flops' mean (late
arrivals at SS).

After detailed routing, three pins were over the 0.32 ns slew limit at SS::

    outer_header[180]_reg/D               320.00  335.99  -15.99 (VIOLATED)
    u_member_table.write_data[52]_reg/D   320.00  331.92  -11.92 (VIOLATED)
    _18658_/Y                             320.00  329.37   -9.37 (VIOLATED)

The new stage 5_3_eco extracts the routed wires, runs ``repair_design`` with
a 10% margin (4 buffers inserted, 1 cell resized), legalizes the changed
cells alone and routes again. Detailed routing of the changed nets alone,
with the other wires kept, stopped with ``checkConnectivity break, net
in_group[0]`` and a crash, so the stage drops every wire and routes again on
the kept guides, which took 34 minutes and ended with 0 markers.

Figures
-------

==========================================  ==================  ==================
Item                                        First run           This run
==========================================  ==================  ==================
Setup slack, SS                             +0.088 ns           +0.065 ns
Hold slack, SS, TT and FF                   +0.003, -0.0002,    +0.017, +0.012,
                                            -0.0035 ns          +0.006 ns
Slew pins over 0.32 ns at SS                1                   0
Flop insertion and skew, SS (no derate)     209 ps, 20 ps       217 ps, 27 ps
Memory clock lead, SS (no derate)           22 to 32 ps         28 to 39 ps
Hold buffers                                6.68% of area       9.18% of area
Cells, SLVT share                           23,740, none        25,308, none
Gate-level runs on the final netlist        fail                pass
Static IR drop                              not run             0.78% (limit 0.8%)
Sign-off verdict                            FAIL                PASS
==========================================  ==================  ==================

The hold buffers rose with the 12 ps hold margin at global route, which
cleared the first run's 3.5 ps miss at FF. They stay under the 10% limit.

The whole run ended with::

    SIGNOFF PASS frr_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its other figures: insertion 240 ps and skew 28 ps at SS, port register skew
13 ps, power 38.3 mW in the workload run (22.2 mW of it in the memories),
wire length 222 mm, 0 router violations, DRC and LVS clean, lines and
branches 100% covered, mutants 28 of 30 and 15 of 20 in control. The figures
are written to runs/signoff.csv. Paths through the memories are estimates,
because the memories have a typical view only.

The worst hold path at FF (+6 ps) runs from a repair-table write register to
a scan input, and the worst setup path (+65 ps) from the uSID count into the
outer header's payload length.

Not checked here
----------------

The lane's hold inside the top, with the top's clock tree ahead of it, is
judged only by the flat timing run.
