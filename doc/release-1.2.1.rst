Imlay-FRR release 1.2.1
=======================

Release 1.2.1 is not declared yet. Its sources, bench, layout scripts and
sign-off configuration are in this repository, and its layout has not been
signed off. It mends two faults of release 1.2's top that appear
when a reset pulse holds no rising edge of its own clock, as an ECO on the
routed top of release 1.2. The lane partition is release 1.0.1's, and
releases 1.0.1, 1.1 and 1.2 stay buildable from the same commit.

What changes, and why
---------------------

*Imlay-FRR interface*, section "Resets", lets you assert either reset at any
time, and gives no minimum pulse width.

An APB reset pulse that falls between the setup and access edges of a
COMMAND write, and rises before the access edge, holds the APB registers in
reset on two ``apb_clk`` edges only, after the write has completed and the
request has risen. The busy flag that the APB side keeps over a reset was
loaded from the core's busy state, which had not yet crossed back, so
``STATUS`` read busy 0 while the engine still ran the command. A command
written then was accepted, and the engine acknowledged its request when the
first command finished: a counter read returned the earlier capture, and a
table write was reported done without being made. In release 1.2.1 the APB
side keeps the request of the last two cycles, and a request seen there
during the reset sets the busy flag, so busy reads 1 until the engine is
idle and commands meanwhile get ``apb_slverr``. The engine also withdraws a
command whose request falls before it finishes, and reads the request as low
until it is back in idle, so it never acknowledges a request that is not the
one it runs.

A core reset pulse with no ``clk`` edge inside holds the top's units in
reset on two edges. The lanes' reset comes one and two registers later, so
the last result that leaves a lane before its reset sent its repair event to
the counters after their reset had ended, and a count read 1 after the
reset. In release 1.2.1 the counters' event register is held in reset by
the lane's top register too, so the event is dropped whatever the length of
the reset.

No documented timing moves: the seventh-edge rule, ``out_valid`` low from
the fifth edge, ``apb_ready`` falling on the third edge after the fall and
rising on the fifth after the rise, and the drop of a COMMAND write that
completes on the edge at which the APB registers enter reset.
*Imlay-FRR specification*, sections "Repair counters" and "APB reset
alone", describe both mends, and rows T1 and T2 of *Imlay-FRR design
review* give the failing cases.

The RTL change is ``eco/reset.patch``, applied by ``make reset-src`` after
release 1.2's patches to a copy of its own. The layout is the stages of
``flow/imlay_frr_reset/`` on the routed release 1.2 top:

=============  ==================================================================
Stage          Work
=============  ==================================================================
eco_1_logic    Adds the mends as 22 cells (3 scan flops, 19 gates), placed
               beside the cells they connect to without moving a cell of
               release 1.2, hangs each new register on its neighbour's clock
               leaf and stitches it into a chain of its clock. The lane's
               reset joins the reset input of the AND that feeds each event
               register, so the path from the lane gains no cell
eco_2_route    Release 1.1's route stage on the touched nets
eco_3_repair   Release 1.1's hold repair by added buffers on the extracted
               wires
6_final        Fill, extraction, views, clock reports, GDS and pictures
=============  ==================================================================

The bench
---------

The locked bench is unchanged. ``tests/reset_pulse_tb.sv`` holds the cases
of both faults and runs as an extra bench of the configuration
``imlay_frr-reset``. Run ``apb_reset_pulse`` sweeps a 1.5 ns ``apb_rst_n``
pulse over seven slots between the ``apb_clk`` edges around a table write's
COMMAND write, with every lane at full rate. Run ``core_reset_pulse`` sweeps a
100 ps ``rst_n`` pulse over four offsets in the ``clk`` cycle and six edges
for the last results, with traffic in all four lanes. ``make reset-test``
runs the locked bench and both runs on the mended copy, and ``make
reset-pulse-before`` runs both on release 1.2's copy, where each must fail.

Building
--------

``make reset-final`` builds the release 1.2.1 top in
``build/reset/imlay_frr`` on release 1.2's, and ``make signoff`` builds it
after the release 1.2 stages and signs it off after the release 1.2 top,
with its own checks (``make reset-own-checks``, ``make reset-spoiled``).
``make handoff`` copies its views into ``handoff/imlay_frr_reset/``.

Open
----

- The layout of the present logic stage has not been routed, so no
  sign-off figure stands for this release. A first layout missed setup on
  lane 3's event path and was replaced (record *Reset mends on the routed
  release 1.2 top*).
- The engine's withdrawal is not reached from the ports while the APB side's
  busy flag holds, so no bench run tells it apart from release 1.2's engine.
- The items of release 1.2 stand (*Imlay-FRR release 1.2*, and the README).
