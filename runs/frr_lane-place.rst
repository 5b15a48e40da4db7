frr_lane placement at 0.941 ns
==============================

This run took the full-size lane (``USIDS`` = 12) from synthesis through
detailed placement with scan flops swapped in, eight chains stitched by
location and the power grid built. It set the outline and macro arrangement
and showed that the placed slow-corner timing meets the period.

Three runs decided the result. The first placed the lane with the scan
enable net left to the flow's repair, which buffered its 6,440 loads as a
chain and gave a worst slack of -1.455 ns at SS. The scan stitch stage now
builds its own two-level scan enable tree along the chains (281 buffers).
The second run left the 10-bit slot adder as a ripple chain, worst slack
-0.043 ns; the synthesis script now maps adders with a Kogge-Stone carry
structure. The third run, recorded below, has no negative slack.

Outline and macros
------------------

The synthesized area (2,822 um2 of cells and 4,565 um2 of memories) at 54%
gives a core of 82.7 x 165.5 um. That is shorter than the 176 um that two
stacked ``fakeram_256x128`` need with their 2 um halos, so the three
256x128 memories stand side by side in a band below the group table, as the
floorplan section of the specification allows. Each memory's pins face a
channel of logic, and read data is at the south end of each memory.

.. image:: frr_lane_place.png
   :width: 240

Figures
-------

==============================  ===================================
Item                            Value
==============================  ===================================
Synthesized cells               17,388 (6,437 flops, 5,606 inverters)
Placed standard cells           19,578, plus 2,236 taps and 4 macros
Vt mix                          6,972 LVT, 12,606 RVT, 0 SLVT
Die                             84.888 x 167.670 um
Utilization                     54% at floorplan, 59% placed
Worst setup slack, SS           +0.118 ns, TNS 0
Worst hold slack, SS            +0.016 ns (ideal clocks)
Global-route estimate           0 overflow, 17.6% of resources, M3 42%
Scan chains                     8, of 804 or 805 flops
==============================  ===================================

The worst path runs from ``stage7_usid_count[3]_reg`` to
``stage8_repair_bytes[15]_reg`` through ten cells (770 ps): the packer's
uSID-count limit and the 17-bit ``in_length`` + 40 or + 64 add. The next
paths are the member selection's carry-save rows into
``u_member_select.partial_sum``.

::

   stage8_repair_bytes[15]_reg/D (SDFHx1_ASAP7_75t_L)  888.41  770.29  118.12 (MET)
   u_member_select.partial_sum[11]_reg/D (SDFHx1_ASAP7_75t_L)  887.76  761.14  126.62 (MET)

Not checked here
----------------

Clocks are ideal, so insertion, skew and the SRAM clock offset are not in
these figures, and hold at FF was not run. The shift mode was not timed by
the flow, because OpenSTA leaves the registers behind a clock gate whose
test enable is held at 1 unconstrained. The QN-only scan flops leave 5,606
inverters, a third of the cells; a polarity-aware flop mapping would remove
most of them and was not tried.
