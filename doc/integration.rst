Imlay-FRR integration notes
===========================

Imlay-FRR sits between the upstream shift-and-lookup stage and the header
editor. Its die is L-shaped around the lookup stage's memory block, which
fills the northeast notch. The lane inputs enter on the notch's two inner
edges (lane 0 on the west-facing edge, lanes 1 to 3 on the south-facing edge).
The lane outputs leave on the south edge, each below its own lane. Clocks,
resets, APB, port status and scan enter on the west edge. The design is
described in *Imlay-FRR specification*, and every port and register in
*Imlay-FRR interface*.

What you receive
----------------

The hand-off views are built by the project's Makefile from a clean checkout.

=====================================  ========================================
View                                   Scope
=====================================  ========================================
Abstract (LEF) and GDS                 Lane partition ``frr_lane``
Assembled GDS                          Top ``imlay_frr`` with its four lanes
Port budgets                           Lane partition, in *Imlay-FRR
                                       specification*, section "Partition port
                                       budgets"
Clock report                           Insertion delay of every partition
                                       instance and top SRAM, at SS and FF
Netlists (Verilog)                     Both levels
Parasitics (SPEF)                      Both levels, at SS and FF
Constraints (SDC)                      Both levels, for ``func`` and ``shift``
Timing models (Liberty)                Lane partition, at SS and FF
=====================================  ========================================

Clocks and latency
------------------

``clk`` runs at 0.941 ns and ``apb_clk`` at 5.0 ns in ``func``. They are
asynchronous to each other, and both run at 10 ns in ``shift``. Insertion
delay from the ``clk`` pin to every flop and SRAM clock pin is at most 595 ps,
and the clock report gives the values at both corners.

Every port delay of Imlay-FRR counts from the mean clock arrival at its port
registers, at every corner, and not from the ideal edge at the clock pin. You
must clock the neighbouring blocks' boundary registers at that same arrival,
or count your own budgets from the same reference. The lookup stage that
drives the lane inputs and the header editor that takes the lane outputs are
the neighbours concerned, and the APB master on ``apb_clk`` is referenced
the same way. If your registers are clocked earlier or later, the difference
comes out of the port budgets in *Imlay-FRR specification*, section "Timing
budgets".

The partition's own budgets are referenced the same way, so the top and its
four lanes agree on a launch edge. Their derivation is in *Imlay-FRR
specification*, section "Partition port budgets".

Modes and scan
--------------

The modes are ``func``, with ``scan_en`` at 0, and ``shift``, with
``scan_en`` at 1 and both clocks at 10 ns. Scan is full, and every clock
gate is open while ``scan_en`` is 1. The 37 chains run from ``scan_in`` to
``scan_out`` on the west edge, numbered as in *Imlay-FRR interface*, section
"Port status and scan". Chains 0 to 35 are clocked by ``clk`` and chain 36 by
``apb_clk``, so you shift with both clocks running. The scan port budget is
in *Imlay-FRR specification*, section "Timing budgets".

Resets
------

Both resets are active low. You can assert them asynchronously at any time.
Release ``rst_n`` at least a setup time before a ``clk`` edge, so that the
first accepted header is exactly the one that *Imlay-FRR interface*, section
"Lane inputs", names. The release is synchronized inside, so a release
inside the setup window moves that header by at most one cycle.

The lookup stage must expect its headers to be dropped during a core reset,
and the header editor must expect ``out_valid`` to stay low from shortly after
the reset until the first accepted header leaves. Each domain can be reset
alone.

Software must follow these rules:

* Write the lane configuration (target 3) before traffic after power-up,
  because it has no reset.
* After a core reset, wait until ``STATUS.core reset`` reads 0 before writing
  a command. Tables and configuration survive the reset, and counts read as
  zero afterwards.
* Write a command that ends with ``failed`` again. A table write cut short by
  a core reset may have reached some lanes and not others.
* After an APB reset, wait until ``STATUS.busy`` reads 0. A command cut short
  by the APB reset is finished by the core but not reported, and a counter
  read cut short this way must be repeated.
* Change a repair list or member slot in use by writing a spare entry and then
  repointing the word that refers to it.
* Read a 64-bit count by a counter read command followed by reads of the
  read-back registers.

The full outcome of each reset is in *Imlay-FRR interface*, section "Resets".

Traffic
-------

The lookup stage must leave ``lane{k}_in_valid`` low in at least one cycle of
every 64 consecutive cycles, in every lane. Table writes and counter reads use
that bubble. A lane without it keeps working, but writes to it and counter
reads of it wait, and a command stays busy until a bubble comes.

``port_status`` is asynchronous, with bit p at 1 while egress port p is up.
It is debounced inside, so a change reaches the lanes only after the down or
up time given in *Imlay-FRR specification*, section "Liveness monitor".

Power
-----

The top is fed from a bump array on M9, which is given to the IR analysis as
its power sources. Over the west arm, where the eight counter RAMs sit, the
bumps must be at most 40 um apart. The static drop limit of 2% per rail is
shared as 0.8% inside a partition and 1.2% at the top. The analysis takes
the bumps as ideal sources, so the drop in the package and above the bumps is
not part of these figures. The SRAM powers and the derivation of the bump
pitch are in *Imlay-FRR specification*, section "Power and IR drop".
