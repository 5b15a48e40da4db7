Imlay-FRR specification
=======================

Imlay-FRR is the SRv6 micro-SID weighted-ECMP and fast-reroute stage of a core
router. For every IPv6 header that the upstream shift-and-lookup stage hands
it, Imlay-FRR picks a member of the header's next-hop group by a weighted flow
hash. When that member's egress port is down, it wraps the header in a
micro-SID repair encapsulation that steers the packet around the failure.
Four identical lanes, one per ingress pipeline, do the per-header work. The
top level holds the APB register block, the table-write path, the port
liveness monitor and the repair counters. Release 1.1 adds an administrative
drain of egress ports at the top. It is the same design otherwise, built as
an ECO on the routed top of release 1.0.

The design is built in ASAP7 with a core clock of 1.0625 GHz (0.941 ns), and
is signed off at SS, 0.63 V, 100 C with 5% OCV. Every port, register and table
word is given in *Imlay-FRR interface*, which you need beside this document.

=========  ==============  ===================  =============  =====================================
Level      Module          Instances            Planned cells  Memories
=========  ==============  ===================  =============  =====================================
Top        ``imlay_frr``   1                    15,000         8 ``fakeregfile_64x64`` (two-port)
Partition  ``frr_lane``    ``u_lane0`` to       20,000 each    ``fakeram7_256x32`` and 3
                           ``u_lane3``, all R0                 ``fakeram_256x128``
=========  ==============  ===================  =============  =====================================

Function
--------

A lane takes one header per cycle, together with its next-hop group ID and the
packet length. It gives one result per header, in order, 11 cycles later.

The lane hashes the addresses, flow label and next header with CRC-32. The
group table gives the group's base slot and slot count, and the hash, scaled
by the count, picks one slot of the 1,024-slot member table. The slot holds an
egress port, a repair list index, a next hop and a valid bit. When the port is
up, the header leaves unchanged at byte 0 of the output bus with the slot's
port and next hop.

When the port is down, the lane reads the slot's repair list. A list holds a
32-bit locator block, a count of up to 12 uSIDs, the uSIDs themselves, and a
backup egress port and next hop. The packer builds an outer IPv6 header whose
destination address is the locator block followed by uSIDs 0 to 5. With more
than six uSIDs a 24-byte segment routing header carries uSIDs 6 to 11. The
shifter places the original header behind the 40- or 64-byte encapsulation on
the 104-byte output bus. The result carries the backup port and next hop and
the repaired flag, and a repair event goes to the top's counters against the
failed port. Only the slot's own port is checked. A slot that is not valid
gives a result with the drop flag set.

Upstream leaves one input cycle in 64 empty, and the lanes use that bubble to
write their tables. A lane therefore gives 63 results in 64 cycles, and four
lanes give 4.18 G headers/s.

Software writes the tables, reads and clears the counters, and reads the
liveness vector through the APB registers. Each lane keeps its own copy of
every table and of the encapsulation's source address and hop limit.

In release 1.1 software can also drain ports. A drained port is treated by
every lane exactly as a down port, so its headers are repaired and their
repair events count against it. Without the drain, a planned outage costs
the packets that every lane sends to the port during the down-debounce time
of 0.96 to 1.93 us, because the live bit falls only once the link has gone.
You drain the port first and pull the link once the drain command has
finished. By then every lane repairs the port's headers, and the last result
decided without the drain has left the lanes.

Lane pipeline
-------------

Every partition input and output is registered at the partition edge. For a
header sampled by the input register on edge n, the register of stage s is
loaded on edge n + s.

=====  =============================================================================
Stage  Work
=====  =============================================================================
0      Input register
1      Group table read at ``in_group``, first half of the CRC-32
2      Second half of the CRC-32, group word (base slot, slot count) registered
3      Hash folded to 16 bits and multiplied by the slot count
4      Slot formed from the base and the product, member table read at slot[9:2]
5      32-bit slot selected by slot[1:0], egress port, repair list index and next
       hop registered
6      Both repair table halves read at the list index, liveness bit of the egress
       port looked up in the lane's ``live_vector`` register
7      Repair list registered, failover decision
8      Packer builds the outer IPv6 header, and the segment routing header when
       more than six uSIDs are used
9      Shifter places the original header at byte 0, 40 or 64
10     Output register
=====  =============================================================================

The three table reads depend on each other and stay in series, so the latency
is 11 cycles against the 14 allowed. A table is read only for a header or a
write, and an empty input cycle reads none. What the outputs carry for an
empty cycle is given in *Imlay-FRR interface*, section "Lane outputs".

The liveness vector reaches stage 6 through three registers: the monitor's
output register, one top register per lane at that lane's north edge, and the
lane's ``live_vector`` input register. A header sampled on edge n is therefore
decided with the value that the monitor's output register holds after edge
n + 3. The path is the same in every lane, so all four lanes fail over on the
same edge. In release 1.1 the drained ports are cleared from the vector
between the monitor's output register and the lanes' top registers, so the
path keeps its three registers (see "Drain mask").

Lane revision B
~~~~~~~~~~~~~~~

Release 1.0.1 reads both repair tables (``u_repair_first`` and
``u_repair_second``) for every header in stage 5, although only a header
whose slot is valid and whose port is down takes its list. In the workload
that is 23.6% of the results. Revision B of the lane, the lane of release 1.3,
reads the repair tables only in a cycle in which one of these holds:

- Stage 5 holds a header whose slot is valid and whose port is down in the
  lane's ``live`` register (``stage_valid[5]``, ``stage5_slot_valid`` and a
  clear ``live[stage5_port]``).
- Stage 5 holds a header and stage 4 holds an empty cycle (``stage_valid[5]``
  and a clear ``stage_valid[4]``).
- The table-write port writes a repair list (``repair_write``).

The second case keeps the outputs of an empty cycle as release 1.0.1 forms
them, from the repair list of the header before it (*Imlay-FRR interface*,
section "Lane outputs"). The testbench's ``counters`` run checks those outputs,
and with the first and third cases alone it fails on four empty cycles in
every lane. In the ``workload`` run of ``make lane-b-test`` the second case
adds 121 to 130 reads a lane to the 2,463 to 2,474 of the first, and the
repair tables are clocked in 2,617 to 2,631 of the 35,442 cycles judged,
27 of them for writes.

The group and member tables are read for every header, in 63 of 64 cycles in
traffic, and are not gated. The liveness bit that the enable uses is the one
that stage 6 registers for the failover decision, so the read and the
decision never disagree.

The enable drives the chip enable of both tables and the enable of one clock
gate per table:

=================================  ==========================  ===================
Gate                               Cell                        Drives
=================================  ==========================  ===================
``u_repair_first_gate.u_icg``      ``ICGx2_ASAP7_75t_L``       ``u_repair_first``
``u_repair_second_gate.u_icg``     ``ICGx2_ASAP7_75t_L``       ``u_repair_second``
=================================  ==========================  ===================

Each gate stands in the wrapper ``frr_repair_clock_gate``, which keeps it
through synthesis, and its SE pin is on ``scan_en``. In ``shift`` both tables
are therefore clocked in every cycle, as in release 1.0.1. A table that is not
enabled sees no clock edge and holds its output, so while a result is not
repaired the stage-7 repair registers hold a stale word, and after a reset an
unknown one until the first read. A repaired header is always read in its own
stage 6, so no repaired result takes a stale word. What this leaves on
``rep_port`` and ``rep_bytes`` is given in *Imlay-FRR interface*, section
"Lane revision B".

The table-write port still yields to every header in stage 5
(``repair_busy`` is ``stage_valid[5]``), so a repair list write waits for the
same bubble and completes in the same cycle as in release 1.0.1.

Revision B is a patch, ``eco/lane_b.patch``, applied to a copy of the release
1.0.1 sources by ``make lane-b-src``, so ``make`` still builds the release
1.0.1 lane. ``make top13-src`` applies the same patch after release 1.2's
patches for the release 1.3 top.

Word formats
------------

The group, member, repair-list and configuration words are given in
*Imlay-FRR interface*, section "Tables". The hash, the slot arithmetic, the
repair decision and the encapsulation fields are given in its section "Header
processing".

Top-level units
---------------

APB register block
~~~~~~~~~~~~~~~~~~

The APB block runs on ``apb_clk``. It holds the identification, write staging
(target, lane mask, address and 256-bit data), command, status, counter select
and read-back registers of *Imlay-FRR interface*, section "Registers". Every
access takes the two APB3 cycles with no wait state. While a command is busy,
writes to the staging registers, ``CNT_SELECT`` and ``COMMAND`` get
``apb_slverr``, so these registers stay unchanged for the core to sample.

Command crossing
~~~~~~~~~~~~~~~~

A command crosses to ``clk`` by a four-phase request and acknowledge
handshake. Request and acknowledge each pass a two-flop synchronizer. The
staging registers are not synchronized. They are qualified data, stable from
before the request rises until after it falls, and the core captures them in
the cycle in which it sees the request.

====  =============================================  ==============================================
Step  APB side (``apb_clk``)                         Core side (``clk``)
====  =============================================  ==============================================
1     A nonzero opcode is written. ``busy`` is set
      and the request rises.
2                                                    The synchronized request is seen. Opcode,
                                                     staging and ``CNT_SELECT`` are captured, and
                                                     the command starts.
3                                                    The command finishes and the acknowledge
                                                     rises.
4     The synchronized acknowledge is seen. A
      counter read copies the core's holding
      registers into the read-back registers. The
      request falls.
5                                                    The request is seen low and the acknowledge
                                                     falls.
6     The acknowledge is seen low. ``busy`` clears
      and ``done`` is set.
====  =============================================  ==============================================

Every signal that crosses between the clocks is listed below.

==========================  ===================  ======================================
Signal                      Direction            Scheme
==========================  ===================  ======================================
Request                     ``apb_clk`` to core  Two-flop synchronizer
Acknowledge                 Core to ``apb_clk``  Two-flop synchronizer
Staging and ``CNT_SELECT``  ``apb_clk`` to core  Qualified by the synchronized request
Counter holding registers   Core to ``apb_clk``  Qualified by the synchronized
                                                 acknowledge
Core reset flag             Core to ``apb_clk``  Two-flop synchronizer
Core busy                   Core to ``apb_clk``  Two-flop synchronizer
``port_status``             Pins to core         Two-flop synchronizer per line
Drain valid flag (1.1)      Core to ``apb_clk``  Two-flop synchronizer
Drain mask (1.1)            Core to ``apb_clk``  Read directly while the synchronized
                                                 flag is 1. A read during a drain
                                                 command or a core reset can return a
                                                 mix of old and new bits
                                                 (*Imlay-FRR interface*, section
                                                 "Access rules").
==========================  ===================  ======================================

Table-write engine
~~~~~~~~~~~~~~~~~~

For a table-write command, the engine sends one ``tw_valid`` cycle with the
target, address and data to every lane in the mask. Each selected lane answers
with a one-cycle ``tw_done`` when it has written its table, and the engine
acknowledges the command when every selected lane has answered. A mask of 0
sends no ``tw_valid`` and writes no lane. The engine raises the acknowledge
on the second ``clk`` edge after it captures such a command, as it does for a
counter clear. The command therefore finishes without a bubble in any lane,
and it takes exactly as long as a counter clear started at the same ``clk``
phase.

Every lane table is a single-port SRAM. A lane holds the write pending until a
cycle in which the target table's read stage (stage 1, 4 or 6) holds no
header. The upstream bubble passes each read stage in turn, so a pending write
completes within 64 cycles plus the pipeline depth. A repair list is staged
whole and both 128-bit halves are written in the same cycle, so no header sees
half of an old list and half of a new one. Writes to different tables are not
atomic as a set. To change a list or slot that is in use, you write a spare
entry and then repoint the word that refers to it. The configuration is held
in flops and needs no bubble.

Liveness monitor
~~~~~~~~~~~~~~~~

Each ``port_status`` line passes a two-flop synchronizer and is debounced with
its own tick counter on a shared time base, by the rule in *Imlay-FRR
interface*, section "Liveness monitor". The down and up times differ so that a
failing port is taken out fast and a returning port must be stable for longer.

==============================  ===========  =========================================
Parameter                       Value        Time for a steady change
==============================  ===========  =========================================
Time base                       1,024 clk    963.6 ns per tick
Limit for a port going down     2 ticks      1,024 to 2,047 cycles (0.96 to 1.93 us)
Limit for a port coming up      10 ticks     9,216 to 10,239 cycles (8.67 to 9.63 us)
==============================  ===========  =========================================

The times are counted from the first cycle in which the synchronized line
differs from the live bit, and depend on where that cycle falls between
ticks. A change that ends before the shortest of its times is filtered.
After a core reset the vector is loaded once from the synchronized lines and
debounced from there, so the first headers after the reset see the ports as
they are.

Drain mask
~~~~~~~~~~

Release 1.1 keeps a 64-bit drain mask (``drain_mask``) in the command engine,
in the core domain. The vector sent to the lanes is the monitor's vector with
the drained ports cleared (``live & ~drain_mask``), formed ahead of each
lane's boundary register (``frr_lane_boundary.lane_live``). The mask register
stands at the same depth as the monitor's output register, so the broadcast
still takes 3 cycles from there and reaches all four lanes on the same edge.
A header sampled on edge n is decided with the values that both registers
hold after edge n + 3. The monitor's live bits and its debounce are not
changed, so a port is treated as down while it is drained or while its live
bit is 0.

A drain command (opcode 4) loads the whole mask from the staging words
``TW_DATA0`` (ports 31:0) and ``TW_DATA1`` (ports 63:32) in its dispatch
cycle, the cycle after the core captures the command, and sets the valid
flag ``drain_valid``. It finishes and reports as the other commands do, on
the schedule of a counter clear. The flag crosses to the APB side through a
two-flop synchronizer (``u_drain_valid_sync``) and reads as
``STATUS.DRAIN_VALID``. ``DRAIN_LO`` and ``DRAIN_HI`` read the core's mask
directly and read 0 while the synchronized flag is 0. The mask changes only
in a drain command, which finishes after the flag has crossed, and in a core
reset, which clears the flag. A read made while no drain command is busy and
no core reset is under way therefore returns the whole mask.

A counter read captures the monitor's vector, taken before the mask, so
``LIVE_LO`` and ``LIVE_HI`` show each port's own link state and the mask is
read separately.

A core reset clears the mask and ``drain_valid``. The drained ports then
carry traffic again from the first header after the reset, and
``DRAIN_VALID`` reads 0 until the next drain command. Software that holds
ports drained and reads ``DRAIN_VALID`` as 0 must drain them again. This is
how a core reset too short to show in the core reset bit of ``STATUS`` can
never undrain a port unseen. An APB reset alone touches neither the mask nor
the flag.

Repair counters
~~~~~~~~~~~~~~~

For each lane the top keeps a packet count RAM and a byte count RAM, each a
``fakeregfile_64x64`` with one 64-bit word per egress port. Each repaired
result sends a ``rep_`` event (valid, failed port, bytes) in the cycle of its
result. An event at cycle t reads both words at t, adds in the next cycle and
writes at t + 1.

===================================  ========================================================
Same-port events                     Source of the second event's old count
===================================  ========================================================
1 cycle apart                        The sum just written, forwarded, because the RAM
                                     returns the old word when a read meets a write to the
                                     same address
2 or more cycles apart               The RAM word, which already holds the first event
===================================  ========================================================

The memory wrappers use the project's own model of the two-port RAM, written
from its Liberty pins, with a plain overwrite and the read-during-write result
above.

No reset clears the RAMs. Each counter word therefore has a valid bit in
flops, cleared by a core reset and by a counter clear, and a word whose bit is
clear reads as zero. In release 1.2.1 the event register is also held in reset
by the lane's top register (``lane_reset_n``), one edge longer than the rest of
the counters. A lane leaves its last result on the edge before its own reset,
and its event then meets the event register in reset, whatever the length of
the core reset. A clear made at cycle c discards every event read before
c. Events read at c or later count from zero, and no forwarded sum crosses the
clear.

A counter read captures the packet and byte counts of the selected lane and
port and the liveness vector in one ``clk`` cycle into holding registers. It
takes a cycle in which that lane has no event, which the upstream bubble
guarantees, and it includes every event before it. The APB side copies the
holding registers into the read-back registers when it sees the acknowledge,
so the two halves of a 64-bit count always belong together.

Clocking
--------

=============  ================================  ==================================================
Clock          Period                            Domain
=============  ================================  ==================================================
``clk``        0.941 ns in ``func``,             Lanes, table-write engine, liveness monitor,
               10 ns in ``shift``                repair counters
``apb_clk``    5.0 ns in ``func``,               APB register block, asynchronous to ``clk``
               10 ns in ``shift``
=============  ================================  ==================================================

``clk`` enters on the west edge. A top trunk runs to the middle of the north
channel, and a balanced H-tree reaches the four partition clock pins in the
middle of each partition's north edge. The L shape leaves the partitions at
unequal distances from the clock entry, and the H-tree makes their pin
arrivals equal. The top's flops and counter RAMs hang at a tap whose delay
equals a partition pin's arrival plus the partition's internal latency. The
top's boundary registers for each lane sit on that lane's H-tree leaf, so the
paths across the boundary share most of their clock path.

Inside a partition the SRAM clock pins are clocked 30 to 40 ps before the
flops at SS, because the SRAM inputs need 50 ps of hold and the read path gains
the time. The lead shrinks with every other delay at FF. The top's counter RAMs
are clocked early in the same way. ``apb_clk`` has its own small tree in the
west arm.

The top's tap chains are sized on placement estimates after the tree, again on
the global route's wires, and the counter RAMs' chains once more on the
extracted wires in the routed ECO, against the measured mean arrival of the
top's flops. No leaf net of the tree spans more than 30 um: a leaf that the
tree builder leaves wider is cut into runs, each with a buffer at the same
level, because one such leaf over 79 um of the north channel broke the clock
slew limit once routed.

From release 1.2 the counter RAMs' clocks are gated. Each RAM's read clock
(``rclk``) runs only in cycles with its read enable high, and its write clock
(``wclk``) only in cycles with its write enable high. The read clock therefore
runs for a repair event or a counter read, and the write clock for the write
one cycle after an event. Releases 1.0 and 1.1 clock both pins in every
cycle.

================================================  ==================  ==========
Gate (N = 0 to 3)                                 Enable              Drives
================================================  ==================  ==========
``u_counters<N>.u_packets.u_read_gate.u_icg``     ``read_enable``     ``rclk``
``u_counters<N>.u_packets.u_write_gate.u_icg``    ``write_enable``    ``wclk``
``u_counters<N>.u_bytes.u_read_gate.u_icg``       ``read_enable``     ``rclk``
``u_counters<N>.u_bytes.u_write_gate.u_icg``      ``write_enable``    ``wclk``
================================================  ==================  ==========

Each of the 16 gates is an ``ICGx2_ASAP7_75t_L`` cell in a clock gate wrapper
of its own (``frr_ram_clock_gate``) inside the RAM wrapper, and drives one
``BUFx12f`` at the RAM's clock pin edge, which drives the one pin. The packet
and byte RAMs of a lane have the same enables, yet each keeps its own two
gates so that every gate stands at its own RAM. A gate takes its clock from
its RAM's tap chain at the point that keeps the pin's lead on the top's flops
within the budget below. The one buffer that drove both pins of a RAM in
releases 1.0 and 1.1 is removed, and so is any chain buffer that then drives
nothing. The layout may swap a gate or its pin-edge buffer for the cell's
regular threshold twin, which has the same shape, to set the pin's lead.

==================================================  ============
Budget                                              Limit
==================================================  ============
Insertion delay to every flop and SRAM clock pin    595 ps
Skew among a partition's flops                      30 ps
SRAM clock pins ahead of the flops                  40 ps
Skew between partitions                             15 ps
Skew between the top and the partitions             15 ps
Skew across both levels, in all                     100 ps
==================================================  ============

The clock report gives the insertion delay of every partition instance and
every top SRAM at both corners. The partition latency assumed at the top must
lie within 15 ps of the extracted value.

Modes
-----

=========  ===========  ===========  ===========  ==========================================
Mode       ``clk``      ``apb_clk``  ``scan_en``  Use
=========  ===========  ===========  ===========  ==========================================
``func``   0.941 ns     5.0 ns       0            Normal operation
``shift``  10 ns        10 ns        1            Scan shift through every chain
=========  ===========  ===========  ===========  ==========================================

Setup is signed off at SS with maximum RC. Hold is signed off at SS with
maximum RC and at FF with minimum RC. Both modes are timed at both corners,
and the flow repairs at both corners.

Scan and clock gating
---------------------

Scan is full. Flops are swapped to ``SDFH*`` cells after floorplan, and the
chains are stitched by location after global placement. Each partition has 8
chains. The top has its own chains for each clock domain, four for ``clk`` and
one for ``apb_clk``, so that no chain crosses between clocks. That gives the 37
chains numbered in *Imlay-FRR interface*, section "Port status and scan".
Every chain reaches ``scan_in`` and ``scan_out`` on the west edge.

Register banks with an enable are clocked through ``ICGx*_ASAP7_75t_*``
clock gates behind the project's clock-gate wrapper. Their SE pin is driven by
``scan_en``, so every gate is open during shift.

The counter RAMs' 16 gates of release 1.2 have their SE pin on ``scan_en`` as
well. With ``scan_en`` high every gate is open, so in ``shift`` each RAM is
clocked on both pins in every cycle, as in releases 1.0 and 1.1. The RAMs are
in no chain.

The two repair table gates of lane revision B have their SE pin on
``scan_en`` in the same way (see "Lane revision B").

Resets
------

Both resets are active low and asserted asynchronously. Apart from the reset
synchronizers, every register has a synchronous reset or none, because ASAP7
scan flops have no asynchronous reset. Each reset is released through a reset
synchronizer in its own domain and then passes two plain flops of that domain
before it drives any register. Assertion is thus synchronous and timed as
well, and the registers behind each reset register enter reset on one known
edge. A table write in its bubble cycle is therefore made whole or not at all.

Core reset alone
~~~~~~~~~~~~~~~~

The core reset runs ``rst_n``, the synchronizer, two ``clk`` flops, one top
register per lane at the lane's north edge, and the lane's own edge register.
Edges are counted from the rise of ``rst_n`` as in *Imlay-FRR interface*,
section "Lane inputs".

=====================  ==========================================================
Edge                   Event
=====================  ==========================================================
1 and 2                The reset synchronizer releases.
3 and 4                The two plain flops release, and the top units leave
                       reset.
5                      The lane's top register releases.
6                      The lane's edge register releases, and the lane leaves
                       reset.
7                      The lane's input register samples its first header.
=====================  ==========================================================

This chain gives the seventh-edge rule of *Imlay-FRR interface*, section
"Lane inputs", in every lane. On assertion the same chain clears the output
valid bits on the fifth edge.

A core reset alone drops the headers in flight, clears every counter's valid
bit, reloads the liveness vector from the lines, and aborts a command in
progress. In release 1.1 it also clears the drain mask and its valid flag.
Tables and configuration keep their contents. While the core is in
reset, the lane inputs are ignored and commands get ``apb_slverr``.

The core holds a reset flag, set by the reset, which crosses to the APB side.
The APB side marks a busy command as failed, shows the core reset in
``STATUS`` and drops its request. The core clears the flag only when it sees
the request low, and it ignores the request until then. A request that was
high during the reset therefore never starts a command after it.

APB reset alone
~~~~~~~~~~~~~~~

The APB reset runs ``apb_rst_n``, the synchronizer and two ``apb_clk`` flops
to the APB registers. ``apb_ready`` is low while the APB domain is in reset,
so no transfer completes. The registers return to their reset values.
Traffic, tables, configuration, counts and the drain mask are not touched.

A command that has started is finished by the core. A table write is made in
every selected lane, because the lanes already hold it, and the engine then
goes idle without acknowledging. After its reset the APB side reads the core's
busy state and keeps ``STATUS.busy`` at 1 until the engine is idle, so a new
command cannot meet a lane that still holds the old write.

The core's busy state takes two ``apb_clk`` edges to cross back, and a reset
pulse that holds no ``apb_clk`` edge keeps the APB side in reset for two edges
only. In release 1.2.1 the APB side therefore also keeps the request of the
last two cycles, and a request seen there during the reset sets the busy flag
as the core's busy state does. The engine marks a command whose request falls
before it finishes as withdrawn. It then reads the request as low until it is
back in idle, so it never acknowledges a later request for the command it was
running, and that request starts a command of its own.

Limits
------

=============================================  ================================================
Case                                           Behaviour
=============================================  ================================================
Upstream leaves no bubble in a lane            The lane keeps working. Table writes to it and
                                               counter reads of it wait for a bubble, and the
                                               command stays busy.
uSID count above ``USIDS``                     Taken as ``USIDS``
Slot count of 0                                Behaves as 1
Base slot plus offset above 1,023              Wraps modulo 1,024
Payload length above 65,535                    Wraps modulo 65,536
Packet or byte count past its 64 bits          Wraps to 0
``tw_valid`` while a lane's write is pending   Ignored by the lane
Table write with a mask of 0                   Finishes at once
Port status pulse below the shortest time      Filtered, and the live bit stays as it was
Port status toggling faster than a tick        Never changes the live bit, because the count
                                               clears whenever the line agrees with it
All 64 lines changing at once                  Each port is debounced on its own counter, and
                                               all lanes see the new vector on the same edge
=============================================  ================================================

Floorplan
---------

The die is L-shaped around the lookup stage's memory block, which fills the
northeast notch. The south arm holds the four partitions in a row, lane 0 at
the west. The west arm sits above lane 0 and holds the top logic and the eight
counter RAMs.

::

      +------------+
      | west arm   |   notch (lookup block)
      | APB, mon,  |<- lane 0 in
      | counters   |
      +------------+---------------------------------+
      | north channel: clock trunk, broadcast, lane 1-3 input buffers
      |  ^ lane 1-3 in from the notch's south edge
      | +------+  +------+  +------+  +------+       |
 west | |lane0 |  |lane1 |  |lane2 |  |lane3 |       |
 pins | |      |  |      |  |      |  |      |       |
      | +------+  +------+  +------+  +------+       |
      | south strip: output buffers                  |
      +----------------------------------------------+
                  outputs leave south

The north channel carries the clock trunk, the broadcast registers and the
input buffers of lanes 1 to 3. The south strip carries the output buffers. The
plain channels between partitions are at most 12 um wide.

The outline is drawn as a polygon of six vertices. If a step of the flow
cannot take it, the bounding rectangle is used with the notch blocked for
placement and for routing on every layer, and the run record says why.

The first estimate below is redone from the first synthesis.

==========================  ===================  ==========================================
Item                        Size                 Derivation
==========================  ===================  ==========================================
Partition                   about 90 x 180 um    Cells and macros at 54%, 2:1, long side
                                                 north to south
Row of partitions           396 um               4 x 90 um + 3 x 12 um
South arm                   about 410 x 210 um   Row, north channel and south strip
West arm                    about 105 x 60 um    Top cells and 8 RAMs of 8.36 x 28 um
Bounding box                about 410 x 270 um   South arm and west arm
==========================  ===================  ==========================================

Partition
~~~~~~~~~

A partition's outline comes from its synthesized cell area plus its macros at
54% utilization, at 2:1 with the long side north to south. The macros stand in
two columns along the long edges with their pins facing the center.

=============  =====================================  =====================================
Column         North                                  South
=============  =====================================  =====================================
West (MY)      Group table, ``fakeram7_256x32``       Repair table, ``fakeram_256x128``
East (R0)      Member table, ``fakeram_256x128``      Repair table, ``fakeram_256x128``
=============  =====================================  =====================================

The two repair tables stand level with each other, with the packer between
them. A ``fakeram_256x128`` is 16.72 x 84 um, so two in a column take 168 um.
With 2 um halos the outline must be at least 176 um tall. If the outline from
54% comes out shorter, the three ``fakeram_256x128`` stand side by side in a
band across the partition instead. A ``fakeram`` has all its pins on one long
edge (M4), with read data on the lowest 37 um of it.

The lane inputs and the pins from and to the top logic (``in_*``,
``live_vector``, ``tw_*``, ``tw_done``, ``rep_*``, ``rst_n``, ``clk`` and the
scan pins) are on the north edge, with ``clk`` in its middle. The lane outputs (``out_*``) are on the south edge in bit
order, so the top wires them straight to the die edge.

Layers
~~~~~~

=========  ==============  =========================================================
Level      Signal layers   Supply
=========  ==============  =========================================================
Partition  M1 to M6        M1 and M2 rails, M5 and M6 straps, M5 straps over the
                           macros reaching their M4 supply pins, supply pins on M6
Top        M1 to M7, M7    As the partition below M7, and an M8 and M9 mesh over
           over the        the die, joined to the partition's pins by stacked vias
           partitions
=========  ==============  =========================================================

Power and IR drop
-----------------

The static drop limit of 2% per rail is shared between the levels, because
their drops add.

=========  =======================  ==========================================
Level      Share of the 2% limit    Sources in the analysis
=========  =======================  ==========================================
Partition  0.8%                     Its M6 supply pins
Top        1.2%                     The bump array on M9
=========  =======================  ==========================================

The analysis adds 3.0 mW per ``fakeram_256x128``, 1.2 mW per
``fakeram7_256x32`` and 1.5 mW per ``fakeregfile_64x64`` to the power that
each memory's timing view gives at the workload's activity. The plan took the
1.5 mW alone for each counter RAM, 12 mW in the 6,300 um2 of the west arm or
about 1.9 W/mm2, and set the bumps over the arm at most 40 um apart. The first
routed top measured 7.35 mW per counter RAM, 59 mW for the eight, five times
the plan's figure and 31 W/mm2 over each RAM's own 8.36 x 28 um. Its drop was
4.4% at the RAMs' M4 pins, spread over every layer from M4 to M9 (run record
*imlay_frr power grid for the measured west-arm density*).

The top's grid is therefore designed for the measured density:

=====================  ======================================================
Part                   Straps
=====================  ======================================================
Over each counter RAM  M5 0.504 um every 1.536 um (the RAM pins' pitch), M6
                       and M7 0.544 um every 2.16 um, joined from M4 to M8
Over each partition    M7 0.544 um every 5.4 um, joined to its M6 pins and M8
Core                   M1 and M2 rails, M5 and M6 every 5.4 um, M7 every 10.8 um
Mesh                   M8 and M9 1.6 um every 5.4 um per rail
Bumps                  Every sixth M9 strap, a 32.4 um step per rail, with VSS
                       half a step off VDD in both directions
=====================  ======================================================

Sign-off gives the power at TT over the bench's workload run. In release 1.1
it is 217.0 mW (run ``imlay_frr-eco`` of the release 1.1 build, record
*Counter RAM clock gating on the routed release 1.1 top*).

=============  ===========  ======================================================
Part           Power (mW)   Basis
=============  ===========  ======================================================
Lanes          152.27       Four times the 38.07 mW of the lane's own run
Counter RAMs   58.79        45.74 mW on the clock pins by the RAM's view, 12.00
                            mW from the 1.5 mW per RAM above, 1.05 mW leakage
                            and other pins
Top cells      5.96         Clock tree 2.66 mW, flops 1.87 mW, other logic
                            1.42 mW
=============  ===========  ======================================================

The RAM's view charges 1.345 pJ on every edge of ``rclk`` and of ``wclk``,
whatever ``ren_in`` and ``wen_in`` are. Release 1.2 gates both clocks by their
enables (see "Clocking"). In the workload the enables are high in 7.0% of the
cycles, so the RAMs' clock pins draw about 3.2 mW instead of 45.7 mW, and the
release 1.2 total is estimated at 174 mW in the same record. The 12 mW added
for the IR analysis does not change.

Note that this saving is that of the view, whose clock energy does not depend
on the enables. A compiled register file already draws less on a clock edge
while it is not enabled, so the gates save less than this in silicon.

Timing budgets
--------------

========================  ================================================
Path                      Budget
========================  ================================================
Lane inputs               Input delay 380 ps, minimum 0
Lane outputs              Output delay 470 ps, minimum 0
APB                       2.25 ns in and out, on ``apb_clk``
Scan                      40% of the 10 ns shift period, in and out
Uncertainty               30 ps setup, 10 ps hold, every clock and mode
Derate                    5% early and late on cells and nets, 10% on the
                          SRAMs, which have a typical view only
========================  ================================================

Partition port budgets
----------------------

The partition's port budgets are derived from the top floorplan, and flat
timing of all four placed contexts confirms them. Every port delay counts from
the mean clock arrival at the port registers, at every corner. The register
on the other side of the boundary is taken to be clocked at that same
arrival, which the H-tree leaf and the tap make true within the skew budget.
The top's own port delays are referenced the same way. Block and neighbour
therefore agree on one launch edge, and neither counts the insertion delay in
its budget.

The lane inputs enter on the notch's inner edges. In the placed top (run
record *imlay_frr placement at 0.941 ns*) the partitions' north edges lie at
y = 174.15 um and the notch's south-facing edge at y = 196.56 um, so lanes 1
to 3 take their inputs about 22 um above their own pins. Lane 0 takes them on
the west-facing edge at x = 96.77 um, between y = 197.7 and 247.2 um, and
runs up to about 165 um to its pins across the north channel. The first routed
top's budget report took 487 ps on lane 0's inputs, so the budget allows 130
ps of buffered top wire. ``live_vector``, ``tw_*`` and ``rst_n`` come from top
registers at the lane's north edge. The outputs cross the south strip.
``rep_*`` and ``tw_done`` run to the counters and the engine in the west arm,
up to about 400 um for lane 3, which took 547 ps in the first routed top. At
the fast corner the counters' registers there clocked up to 32 ps after the
lane's own, so the lane keeps these outputs at least 40 ps past its clock
(a minimum output delay of -40 ps). The top's registers that drive
``live_vector``, ``tw_*`` and ``rst_n`` keep them at least 20 ps past the
clock with their clock to output and wire, so the lane pads only the rest of
its hold there: with a minimum of 0 it placed 655 hold buffers on these
inputs, which crowded the routing around their pins. These top registers are
RVT, swapped after routing, because LVT ones with one inverter and a few
microns of wire left some inputs up to 1.7 ps short of the 20 ps at FF. A
register stays LVT where RVT would make its inputs more than 35 ps later at SS
(nine registers in the last build, one of them on a long wire to lane 3 that
RVT slowed by 51.6 ps).

======================================  =======  ===========================  ======  ======  ==================
Ports                                   Outside  Top path                     Max     Min     Left in partition
======================================  =======  ===========================  ======  ======  ==================
``in_*``                                380 ps   up to about 130 ps of wire   510 ps  0       401 ps
``live_vector``, ``tw_*``, ``rst_n``    none     clock to output and a        300 ps  20 ps   611 ps
                                                 short wire
``out_*``                               470 ps   about 50 ps through the      520 ps  0       391 ps
                                                 south strip
``rep_*``, ``tw_done``                  none     up to about 400 um of wire   600 ps  -40 ps  311 ps
                                                 to the west arm
``scan_*`` (``shift``)                  40%      the chip's scan ports and    45%     0       5.47 ns
                                                 their wire to the partition
======================================  =======  ===========================  ======  ======  ==================

The last column is the period of 941 ps less the 30 ps setup uncertainty and
the maximum delay. It holds only the edge register's clock to output or setup
and the wire to the pin, because every port is registered at the partition
edge. The scan ports are timed in ``shift``: the chip's scan ports take 40% of
the 10 ns shift period outside, and the partition leaves 45% to the top, so
that the chip's share and the top's wire both fit outside it.
The *Partition budget report* gives, for each placed copy and port group, the
delay that the top takes on its side of the pins against these budgets in both
modes.

Size parameter
--------------

``USIDS`` is a parameter of ``frr_lane`` that sets the uSIDs per repair list,
6 to 12, with 12 as the default. It moves the size of the packer and the
shifter, and thus the cell count, more than any other parameter. Memories,
pipeline depth and throughput do not change with it. The plan assumed 25,000
cells for each partition and 12,000 at the top, at ``USIDS`` of 12.

The first synthesis gave 15,590 lane cells at ``USIDS`` of 6, 17,409 at 9 and
17,640 at 12, so ``USIDS`` is set to 12, the value nearest the plan. The lane
then has 19,578 placed cells (run record *frr_lane placement at 0.941 ns*).
The corrected planned size is therefore 20,000 placed cells for each
partition, about 24,000 after the clock tree and repair, and 15,000
synthesized cells at the top, whose per-lane boundary registers and counter
adders mapped for delay add to the first estimate.

The sign-off limits give a ceiling of planned cells, 50,000 for ``frr_lane``
and 24,000 for ``imlay_frr``. A ceiling is twice the plan's estimate, because
synthesis settings alone move the cell count by half. Sign-off's size check
judges the design against the ceiling, and the measured counts are
given against the planned cells above.

Release 1.1 build
-----------------

Release 1.1 is built as an ECO on the routed top of release 1.0, whose layout
is signed off and frozen. The partitions, the floorplan, the power grid and
the clock tree are used as they are. The RTL change is a patch applied to a
copy of the 1.0 sources (``make eco-src``), so ``make`` still rebuilds the 1.0
layout. The patch adds 69 registers: the mask, its valid flag and bit 2 of
the captured opcode in the core domain, and bit 2 of the staged opcode and
the valid flag's synchronizer in the APB domain.

The ECO stage places the new cells in filler and decap sites of the routed
1.0 top, routes them and fills the free sites again. No other cell of 1.0 is
moved or removed. Every new register is a scan flop. The mask's load enable
is a multiplexer in front of each register rather than a clock gate, so no
gate is added to the frozen tree. The registers are spread over several
existing leaves of the top-register tap, whose arrival lies within that of
the top's registers, and none goes on a counter RAM's early tap or a
lane's H-tree leaf. The tree therefore keeps its insertion delay and skew.
The APB-domain registers hang on the ``apb_clk`` tree in the same way. The
new flops are stitched by location into the top's chains of their clock
domain, so the 37 chains and the scan ports stay as in release 1.0.

Release 1.1 is signed off under the configuration ``imlay_frr-eco``. It has
the limits of release 1.0, a design file listing the patched RTL and bench,
both modes, every crossing including the mask's, the lane views and the scan
and allow entries, a ``[frozen]`` table against the routed 1.0 top, and the
ECO's goals. Its views are written to ``handoff/imlay_frr_eco/``
and its generated documents carry the design's name, so one ``make signoff``
builds and checks both tops.

Verification
------------

The testbench is self-checking at the top level. It is written from this
specification and *Imlay-FRR interface* by an author other than the RTL's, and
it checks every result, count and register read against the project's Python
reference model. It has at most 12 runs, under 40 s together. Release 1.1's
bench adds eight drain tests and keeps 12 runs, because sign-off takes no
more: a run can name several tests, each with its own bring-up, so seven of
release 1.0's runs also carry drain tests (20 tests in 12 runs, about 16 s
together). Every drain test also runs alone. One run is a
sustained workload that measures the throughput of all four lanes and gives
the switching activity for the power analysis. The longest run,
``long_counts``, sends 2^20 repaired headers to one port of every lane, so
that each packet count carries into bit 20, and takes about 20 s. The
``counters`` run also sends empty cycles behind headers, with inputs that point
at other slots and another group, and checks what each one leaves on the
outputs. Every finding of *Imlay-FRR design review* names the test or run that
covers it.

Lane revision B's enable can be wrong while every result is right, because an
extra read changes only outputs that are undefined while ``rep_valid`` is low.
A clock checker outside the testbench (``tests/repair_clock_checker.sv``)
therefore runs as an extra bench of the revision B configurations. It is
bound into every ``fakeram_256x128`` of the lanes, and compares every edge of
a repair table's clock pin, and the table's chip enable, with the enable of
the cycle before the edge. It also checks that the member table is clocked in
every cycle. The flat design that mutants simulate keeps no names of lane
registers, so the checker builds the enable from the ports alone:

- Stage 5's and stage 4's valid bits come from a mirror of ``in_valid`` and of
  the core reset's path from ``rst_n`` (see "Core reset alone").
- The repair decision of stage 5 is read from ``out_repaired`` five edges
  later, through registers that have neither reset nor enable.
- The write is the table's own ``we_in``.

None of these is a result, which a core reset can take away from a header
already read, so the checker passes the core reset runs. It prints its counts
of cycles, edges and enables for each table at the end of every run.
``make lane-b-checker-spoiled`` builds three copies with a planted enable
(stuck high, the liveness term dropped, the slot's valid bit dropped) and
requires the checker to fail the ``workload`` run of each.

The counter adder has a unit run of its own (``make unit-test``). It adds
increments to runs of ones that end at every bit and to 4,096 random counts,
and compares each sum with the 64-bit sum. The bench cannot reach the long
carries: a carry that passes byte-count bits 17 to 39 needs 2^40 bytes in one
count, at least 16.8 million repaired headers of 65,599 bytes.
