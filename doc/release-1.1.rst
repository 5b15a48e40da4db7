Imlay-FRR release 1.1
=====================

Release 1.1 is not declared yet. This document says what it changes from
release 1.0, how it is built, what its build has shown so far and what is open.

What changes, and why
---------------------

Release 1.0 takes a port out of the liveness vector only when its status line
goes down, so every planned outage costs the packets in flight during the
down-debounce time. Release 1.1 adds an administrative drain: a 64-bit drain
mask in the core domain, set by a drain command (opcode 4), clears drained
ports from the vector broadcast to the four lanes ahead of the boundary
registers, so a drained port's traffic is repaired before its link is pulled.
``STATUS.DRAIN_VALID``, cleared by a core reset and set by a drain command,
tells software when a core reset alone has undrained its ports. The function,
register map and the outcomes where a drain meets other requests are in
*Imlay-FRR specification* and *Imlay-FRR interface*; the review rows D1 to D10
are in *Imlay-FRR design review*.

The change is an ECO on the routed release 1.0 top. The partition is not
touched. Release 1.0's RTL, bench and scripts are unchanged: the RTL and bench
changes are ``eco/rtl.patch`` and ``eco/tb.patch``, which ``make eco-src``
applies to a copy in the build folder, and the ECO is the stages of
``flow/imlay_frr_eco/``:

=============  ==================================================================
Stage          Work
=============  ==================================================================
eco_1_logic    Adds the patched logic as cells beside the logic it joins,
               without a clock gate, the new scan flops on existing top-register
               leaves and stitched into their clock's chains
eco_2_route    Routes the touched nets incrementally (scratch session from the
               database's DEF; every other net keeps its wires unless the router
               must clear a violation; changed nets read back and checked)
eco_3_repair   Hold repair on the extracted wires by added buffers alone
6_final        Fill, extraction, views, clock reports, GDS and pictures
=============  ==================================================================

Figures
-------

From record *Drain ECO on the routed release 1.0 top* (working tree at
commit 32d1cc7):

==========================  =================  ==================
Figure                      Release 1.0 top    ECO'd top
==========================  =================  ==================
Cells added                 \-                 410 (346 logic, 64 hold buffers)
Nets rerouted               \-                 1,046
Cells moved, removed        \-                 0, 0
Setup slack, worst (ns)     +0.022             +0.020
Hold slack, worst (ns)      +0.005             +0.002
IR drop, VDD                1.176% of 1.2%     1.176% of 1.2%
Clock insertion SS (ps)     571.7 of 595       573.4 of 595
Clock skew SS (ps)          68.2 of 100        67.7 of 100
Power (mW)                  216.9              217.0
==========================  =================  ==================

Building
--------

``make`` builds release 1.0 from the committed files; ``make eco-final``
builds the ECO'd top on it, in ``build/eco/imlay_frr``; ``make signoff`` builds
both, then signs off the lane, the release 1.0 top and the ECO'd top and runs
the own checks on both tops. ``make eco-test`` runs the patched bench.
``make handoff`` keeps release 1.0's views and takes the ECO'd top's into
``handoff/imlay_frr_eco/``.

Open
----

- No whole sign-off run of ``imlay_frr-eco`` has passed. The run of record
  passed 30 checks and failed ``frozen`` (an ``except`` that named fill, which
  the check does not count), ``rebuilt`` (a committed SDC of an earlier route)
  and ``record`` (no row yet); the first two pass since (``--only``).
- No clean-checkout ``make signoff`` of all three, no ``--release`` run on the
  lane and the ECO'd top, and no ``--record`` row for ``imlay_frr-eco``.
- Worst hold of the ECO'd top is +2 ps at FF. The flat run's worst hold
  inside the top is +2.3 ps on a release 1.0 scan path whose margin was
  6.7 ps, because the ECO's new wires beside the clock tap chain of
  ``u_counters0``'s summing gate made its capture clock 5.2 ps later (record
  *Drain ECO on the routed release 1.0 top*, section "Hold on a release 1.0
  scan path").
