Imlay-FRR interface
===================

This document gives every port and register of Imlay-FRR, the word format of
every table, and the outcome wherever two requests can meet on one address or
resource. You can verify the design from it alone. Bits are numbered with 0
as the least significant bit, and byte 0 of every bus is its most significant
byte.

Clocks and resets
-----------------

=============  ======  ==========================================================
Port           Dir     Description
=============  ======  ==========================================================
``clk``        in      Core clock, 0.941 ns in ``func`` and 10 ns in ``shift``
``rst_n``      in      Core reset, active low, asynchronous assertion
``apb_clk``    in      APB clock, 5.0 ns in ``func`` and 10 ns in ``shift``,
                       asynchronous to ``clk``
``apb_rst_n``  in      APB reset, active low, asynchronous assertion
=============  ======  ==========================================================

Each reset is released through a reset synchronizer in its own domain. The
core reset then passes two more ``clk`` flops before it drives any register,
so its assertion is synchronous and timed as well. The APB reset passes two
more ``apb_clk`` flops in the same way.

Lane inputs
-----------

Each of the four lanes (k = 0 to 3) takes one header per cycle.

===========================  ======  ============================================
Port                         Width   Description
===========================  ======  ============================================
``lane{k}_in_valid``         1       A header is present
``lane{k}_in_header``        320     The 40-byte IPv6 header, byte 0 in bits
                                     319:312
``lane{k}_in_group``         8       Next-hop group ID
``lane{k}_in_length``        16      Total length of the packet in bytes,
                                     including its 40-byte header
===========================  ======  ============================================

Upstream leaves ``lane{k}_in_valid`` low in at least one of any 64
consecutive cycles.
The design relies on that bubble for table writes and counter reads. A lane
with no bubble keeps working, but a table write to it waits until a bubble
comes. A counter read needs only a cycle in which the lane sends no repair
event, so it waits only while every result of the lane is repaired.

Lane inputs are ignored while the core is in reset. The first header accepted
after a core reset is the one sampled on the seventh rising edge of ``clk``
after ``rst_n`` rises, in every lane. This holds when ``rst_n`` rises at least
a setup time before a ``clk`` edge, which is then the first edge counted.

Lane outputs
------------

==============================  ======  =========================================
Port                            Width   Description
==============================  ======  =========================================
``lane{k}_out_valid``           1       A result is present
``lane{k}_out_data``            832     The 104-byte output bus, byte 0 in bits
                                        831:824
``lane{k}_out_bytes``           7       Valid bytes from byte 0: 40, 80 or 104
``lane{k}_out_port``            6       Egress port
``lane{k}_out_next_hop``        16      Next hop
``lane{k}_out_repaired``        1       The header was encapsulated for repair
``lane{k}_out_drop``            1       The selected slot is not valid and the
                                        header must be discarded
==============================  ======  =========================================

A lane gives one result for every header, in order. The result of a header
sampled on edge n leaves the output register on edge n + 10 and is sampled by
the receiver on edge n + 11, so the lane latency is 11 cycles. Every output
is driven from a register. Bytes beyond ``out_bytes`` are zero.

An empty input cycle (``in_valid`` low) also passes down the pipeline and
leaves the output register 11 cycles later with ``out_valid`` low. It reads no
table, so that the tables take power only for headers and writes. Its outputs
are formed as a header's would be, from the ``in_header`` and ``in_length`` of
that cycle and the liveness vector, but with the group word, member word and
repair list that each table gave the last header before it. ``in_group`` is
not used, and no repair event is sent. The outputs of an empty cycle are
undefined when no header has come since power-up, or when a core reset or a
write to a table falls between that header and the empty cycle.

APB3
----

===================  ======  ======  ===========================================
Port                 Dir     Width   Description
===================  ======  ======  ===========================================
``apb_sel``          in      1       Select
``apb_enable``       in      1       Access phase
``apb_write``        in      1       Write
``apb_addr``         in      12      Byte address; bits 1:0 are ignored
``apb_wdata``        in      32      Write data
``apb_rdata``        out     32      Read data
``apb_ready``        out     1       Low while the APB domain is in reset,
                                     high otherwise
``apb_slverr``       out     1       Error response, valid in the access phase
===================  ======  ======  ===========================================

Every access takes the two cycles of APB3 with no wait state, except
around an APB reset. Because the reset's assertion passes two flops as
well, ``apb_ready`` falls on the third ``apb_clk`` edge after ``apb_rst_n``
falls and rises on the fifth edge after it rises, so no transfer completes
while the APB registers are in reset. An access started in the first cycle after
``apb_rst_n`` rises waits in its access phase until ``apb_ready`` is high and
then completes normally.

Port status and scan
--------------------

===================  ======  ======  ===========================================
Port                 Dir     Width   Description
===================  ======  ======  ===========================================
``port_status``      in      64      Bit p is 1 while egress port p is up;
                                     asynchronous
``scan_en``          in      1       Scan shift enable; 0 in ``func``
``scan_in``          in      37      Scan chain inputs
``scan_out``         out     37      Scan chain outputs
===================  ======  ======  ===========================================

Chains 8k to 8k + 7 run through lane k. Chains 32 to 35 hold the top's
``clk`` registers and chain 36 its ``apb_clk`` registers. The chains are
stitched after placement, so in the RTL ``scan_out`` is 0 and ``scan_in`` is
unused.

From release 1.2 the clocks of the top's counter RAMs are gated inside the top
by the RAMs' read and write enables, which lowers the power of the workload.
No port, register, mode or timing budget changes, so a design that takes
release 1.1 takes release 1.2 as it is. ``scan_en`` is also the test enable
of these gates, so while it is 1 every gate is open and the RAMs are clocked
in every shift cycle, as in releases 1.0 and 1.1.

Registers
---------

All registers are 32 bits wide and sit in the APB domain. Fields not listed
read as 0 and ignore writes.

===========  ===================  ======  ========================================
Address      Name                 Access  Fields
===========  ===================  ======  ========================================
0x000        ``ID``               RO      0x494D4652
0x010        ``TW_TARGET``        RW      1:0 table: 0 group, 1 member, 2 repair
                                          list, 3 lane configuration
0x014        ``TW_LANES``         RW      3:0 lane mask
0x018        ``TW_ADDRESS``       RW      7:0 table address
0x020-0x03C  ``TW_DATA0-7``       RW      ``TW_DATAi`` holds bits 32i+31:32i of
                                          the 256-bit write data
0x040        ``COMMAND``          WO      Opcode in bits 1:0 in release 1.0
                                          and 2:0 in 1.1: 0 none, 1 table
                                          write, 2 counter read, 3 counter
                                          clear, 4 drain (1.1), 5 to 7
                                          reserved (1.1); reads as 0
0x044        ``STATUS``           RO      0 busy, 1 done, 2 failed,
                                          3 core reset, 4 drain valid
                                          (``DRAIN_VALID``, 1.1)
0x050        ``CNT_SELECT``       RW      1:0 lane, 13:8 egress port
0x060        ``CNT_PACKETS_LO``   RO      Packet count, bits 31:0
0x064        ``CNT_PACKETS_HI``   RO      Packet count, bits 63:32
0x068        ``CNT_BYTES_LO``     RO      Byte count, bits 31:0
0x06C        ``CNT_BYTES_HI``     RO      Byte count, bits 63:32
0x070        ``LIVE_LO``          RO      Liveness vector, ports 31:0
0x074        ``LIVE_HI``          RO      Liveness vector, ports 63:32
0x078        ``DRAIN_LO``         RO      Drain mask, ports 31:0 (1.1)
0x07C        ``DRAIN_HI``         RO      Drain mask, ports 63:32 (1.1)
===========  ===================  ======  ========================================

All RW registers reset to 0 with ``apb_rst_n``, and so do the read-back
registers at 0x060 to 0x074 and the ``done`` and ``failed`` bits. The
read-back registers change only on a counter read and on an APB reset.
``DRAIN_VALID``, ``DRAIN_LO`` and ``DRAIN_HI`` (words 0x1E and 0x1F) follow
the core and are not reset by ``apb_rst_n``.

The ``ID`` word is the same in both releases. Release 1.0 ignores bit 2 of
``COMMAND``, so a drain command has no effect there and opcodes 5 to 7 act
as 1 to 3, and it has no register at 0x078 or 0x07C. You can therefore tell
release 1.1 by a read of ``DRAIN_LO`` that completes without ``apb_slverr``.

Commands
~~~~~~~~

Writing a nonzero opcode to ``COMMAND`` starts a command. ``STATUS.busy`` is 1
from the cycle after the write until the command has finished and the
handshake with the core has closed. It then returns to 0 with ``done`` set,
or with ``failed`` set if the APB side saw a core reset while the command was
busy and the core had not finished it before the reset. That is normally a
reset that cut the command short. A command that the core finished before the
reset ends ``done``, with its effect made. A command accepted
just as a core reset under about two ``apb_clk`` cycles ends can run in full
and still be reported failed (see "Resets"). Writing a new command clears
``done`` and ``failed``.

============  ==================================================================
Opcode        Action
============  ==================================================================
Table write   Sends the staged target, address and data to every lane in
              ``TW_LANES``. The command finishes when every selected lane has
              written its table. A mask of 0 finishes at once.
Counter read  Captures the packet and byte counts of the lane and port in
              ``CNT_SELECT`` together with the liveness vector, all in one
              ``clk`` cycle, into the read-back registers. Reads of these
              registers return that capture until the next counter read, so
              the low and high halves of a count always belong together.
Counter       Sets every packet and byte count of each lane in ``TW_LANES``
clear         to zero.
Drain         Loads the whole drain mask, ports 31:0 from ``TW_DATA0`` and
              ports 63:32 from ``TW_DATA1``, and sets ``DRAIN_VALID``. The
              command finishes on the same schedule as a counter clear.
              ``TW_LANES`` and ``CNT_SELECT`` are not used.
============  ==================================================================

Drain
~~~~~

The drain exists in release 1.1 only. A port whose mask bit is 1 is drained,
and the lanes treat it as a down port: its headers are repaired, and their
repair events count against it. The monitor's live bits are not changed, so
a port is treated as down while it is drained or while its live bit is 0. A drain replaces the whole mask, so you undrain a port by draining
again with its bit at 0.

To drain ports:

1. Read ``STATUS`` until busy and core reset both read 0.
2. Write the whole mask to ``TW_DATA0`` and ``TW_DATA1``, with a 1 for each
   port to be drained. These are the staging words of table writes too, so
   write both before each drain command.
3. Write 4 to ``COMMAND``.
4. Read ``STATUS`` until busy reads 0, then read ``DRAIN_LO`` and
   ``DRAIN_HI``. The mask is in place when ``DRAIN_VALID`` reads 1 and the
   two words equal the mask you wrote. Otherwise start again at step 1.
   Done and failed alone do not settle it, because a reset can clear the
   mask after a drain reported done, or the staging words before it (see
   "Resets").
5. Take the port out of service. All lanes already repair its headers, and
   the last result decided with the old mask has left the lanes.

While any port is drained, check ``DRAIN_VALID`` whenever you read
``STATUS``. It reads 0 once a core reset has cleared the mask, and stays 0
until the next drain command, even after a core reset too short to show in
the core reset bit. The drained ports then carry traffic again, and you must
drain them again from step 1.

Edges of ``clk`` are counted from edge c, on which the core captures the
drain command. That is the third edge of ``clk`` after the request rises on
the ``apb_clk`` edge that completes the write to ``COMMAND``, or the fourth
when the request's synchronizer resolves late. The cycle from edge c to
edge c + 1 is the dispatch cycle.

=======  ==================================================================
Edge     Event
=======  ==================================================================
c        The core captures the opcode and ``TW_DATA0`` and ``TW_DATA1``.
c + 1    The mask and the valid flag are loaded.
c + 2    Each lane's top register loads the vector with the drained ports
         cleared. The acknowledge rises.
c + 3    Each lane's ``live_vector`` register loads it.
c + 4    Stage 6 of the header that each lane sampled on edge c - 2 finds
         its port drained.
c + 8    That header's result leaves the output register repaired, with its
         repair event, in all four lanes.
=======  ==================================================================

A header sampled on edge n is decided with the mask and the live bits as
they stand after edge n + 3. Headers sampled on edge c - 2 or later
therefore see the new mask in all four lanes, and headers sampled on edge
c - 3 or earlier the old one. Undraining a port takes effect on the same edges. The handshake
after the acknowledge takes several ``apb_clk`` cycles, so ``STATUS`` shows
the command done only after the last result decided with the old mask has
left the lanes (on edge c + 7).

``DRAIN_LO`` and ``DRAIN_HI`` read the core's mask directly, without a
capture, and read 0 while ``DRAIN_VALID`` reads 0. A read while no drain
command is busy and no core reset is under way returns the whole mask.

Access rules
~~~~~~~~~~~~

===================================================  ===============================
Access                                               Outcome
===================================================  ===============================
Read or write of an address not in the table         ``apb_slverr``; reads 0;
                                                     nothing changes
Write to an RO register                              ``apb_slverr``; nothing
                                                     changes
Write to ``TW_*``, ``CNT_SELECT`` or ``COMMAND``      ``apb_slverr``; nothing
while ``STATUS.busy`` is 1                           changes
Write of a nonzero opcode while the core reset bit   ``apb_slverr``; no command
of ``STATUS`` is 1                                   starts
Write of opcode 0                                    No effect; ``done`` and
                                                     ``failed`` stay as they are
Write of opcode 5, 6 or 7 (1.1)                      ``apb_slverr``; no command
                                                     starts; ``done`` and
                                                     ``failed`` stay as they are
Read of any register while busy                      Allowed; the read-back
                                                     registers hold the last
                                                     capture. During a counter
                                                     read they take the new
                                                     capture before busy clears,
                                                     so read them once busy
                                                     reads 0.
Read of ``DRAIN_LO`` or ``DRAIN_HI`` while a drain   Any mix of the old and the
command is busy                                      new mask, each bit from one
                                                     of them
Read of ``DRAIN_LO`` or ``DRAIN_HI`` that meets a    Any subset of the old mask's
core reset                                           set bits. A ``STATUS`` read
                                                     that starts one ``apb_clk``
                                                     cycle or more after it ends
                                                     shows ``DRAIN_VALID`` as 0.
===================================================  ===============================

Tables
------

Each lane has its own copy of every table, written through the table-write
path. The write data is ``TW_DATA7`` to ``TW_DATA0`` as one 256-bit word
``data[255:0]``.

Group table (256 x 32, target 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Indexed by ``in_group``. The word is ``data[31:0]``.

=======  =============================================================
Bits     Field
=======  =============================================================
9:0      Base slot
20:10    Slot count, 1 to 1,024. A count of 0 behaves as 1,
         and counts above 1,024 are used as given.
31:21    Unused
=======  =============================================================

Member table (256 x 128, target 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1,024 slots are stored four to a word. Slot s is bits 32j+31:32j of word
s[9:2], where j = s[1:0]. The word is ``data[127:0]``.

=======  =============================================================
Bits     Slot field
=======  =============================================================
15:0     Next hop
23:16    Repair list index
29:24    Egress port
30       Unused
31       Valid
=======  =============================================================

Repair-list table (256 x 256, target 2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A repair list is stored across two 256 x 128 memories and is always written
whole, both halves in the same cycle, so no header sees part of an old list
and part of a new one. The word is ``data[255:0]``.

=========  ===========================================================
Bits       Field
=========  ===========================================================
255:224    Locator block
223:128    uSIDs 0 to 5, uSID 0 in bits 223:208
127:32     uSIDs 6 to 11, uSID 6 in bits 127:112
31:28      uSID count, 0 to 12
27:22      Unused
21:16      Backup egress port
15:0       Backup next hop
=========  ===========================================================

A count above the lane's ``USIDS`` parameter (6 to 12) is taken as
``USIDS``, and uSID positions at or beyond the count are sent as zero.

Lane configuration (target 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The address is ignored. The configuration has no reset, so you must write it
before traffic.

=========  ===========================================================
Bits       Field
=========  ===========================================================
127:0      Source address of the encapsulation
135:128    Hop limit of the encapsulation
=========  ===========================================================

Header processing
-----------------

Member selection
~~~~~~~~~~~~~~~~

The flow hash is the CRC-32 of IEEE 802.3 (reflected, initial value and
final XOR 0xFFFFFFFF, the CRC of zlib) over 36 bytes: the source address
(header bytes 8 to 23), the destination address (bytes 24 to 39), the flow
label as three bytes with the top four bits zero, and the next header (byte
6).

With the group word's base b and count c, and the hash h:

* h16 = h[31:16] XOR h[15:0]
* slot = (b + ((h16 x c) >> 16)) mod 1,024

The slot's egress port, repair list index, next hop and valid bit are read
from the member table.

Liveness and repair
~~~~~~~~~~~~~~~~~~~

================================  ===============================================
Slot                              Result
================================  ===============================================
Valid, egress port up             Header unchanged at byte 0, 40 bytes, the
                                  slot's port and next hop
Valid, egress port down or        Repaired: encapsulation and header, the repair
drained                           list's backup port and next hop, and one repair
                                  event against the slot's (failed or drained)
                                  port
Not valid                         ``out_drop`` set, header unchanged at byte 0,
                                  40 bytes, the slot's port and next hop, no
                                  repair
================================  ===============================================

Only the slot's own port is checked. The backup port is used as given, up or
down.

Encapsulation
~~~~~~~~~~~~~

With n the uSID count after the limit above, the outer IPv6 header is:

==================  ===========================================================
Field               Value
==================  ===========================================================
Version             6
Traffic class       Copied from the header
Flow label          Copied from the header
Payload length      ``in_length`` + 24 if n > 6, else ``in_length``; mod 65,536
Next header         43 if n > 6, else 41
Hop limit           Configuration
Source address      Configuration
Destination         Locator block, then uSIDs 0 to 5
==================  ===========================================================

With n > 6 a 24-byte segment routing header follows: next header 41, header
extension length 2, routing type 4, segments left 1, last entry 0, flags 0,
tag 0, and one 128-bit segment made of the locator block and uSIDs 6 to 11.
The original header follows at byte 40 (80 bytes in all) or at byte 64 (104
bytes).

Repair events and counters
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each repaired result adds one to the packet count and ``in_length`` + 40
(without the segment routing header) or ``in_length`` + 64 (with it) to the
byte count of its lane and failed port, or drained port. Counts are 64 bits
and wrap.

Liveness monitor
~~~~~~~~~~~~~~~~

Each ``port_status`` line passes a two-flop synchronizer. A shared time base
ticks once every 1,024 ``clk`` cycles. For each port the monitor keeps a
live bit and a tick count, and in each cycle:

* if the synchronized line equals the live bit, the count is cleared;
* otherwise, on a tick, the count is raised by one, and when it reaches the
  limit the live bit takes the line's value and the count is cleared.

The limit is 2 ticks for a live port going down and 10 ticks for a port
coming up. On the fifth ``clk`` edge after ``rst_n`` rises, the first edge
at which the core is out of reset, every live bit is loaded from its
synchronized line and the counts are cleared. The time base restarts there,
and its first tick acts 1,024 edges later.

The live bits are the monitor's output register and reach every lane's decision through two
more registers, 3 cycles in all. A header sampled by a lane on edge n is
decided with the monitor output register's value after edge n + 3, in every
lane alike. The drain mask is cleared from the vector on the same path
(see "Drain").

Outcomes where requests meet
----------------------------

======================================  =========================================
Case                                    Outcome
======================================  =========================================
Table write against header reads        The write waits for the first cycle in
                                        which that table's read stage holds no
                                        header. Headers read before it see the
                                        old word, headers after it the new one.
Repair list rewritten while in use      Each result carries the whole old list
                                        or the whole new list.
Table write to a lane in reset          Dropped with the command (see resets)
Configuration write                     Takes effect for all headers packed
                                        from the cycle after the write. Each
                                        result carries one configuration.
Repair events to one port 1, 2 or 3     Every event is counted exactly once.
cycles apart
Counter read against events             The capture includes every event that
                                        left the lane before the command was
                                        written, and none that left after
                                        ``STATUS`` shows the command finished.
Counter clear against events            Events that left the lane before the
                                        command was written are discarded.
                                        Events that left after ``STATUS`` shows
                                        it finished are counted from zero.
                                        Events in between are counted or
                                        discarded, each whole.
Two commands                            Not possible: a command written while
                                        busy gets ``apb_slverr``.
Drain against a port going down or      The lanes see the union: a port is
coming up                               treated as down while it is drained or
                                        its live bit is 0. A drained port that
                                        goes down and up again stays repaired,
                                        and an undrained port whose live bit
                                        is 0 stays repaired until the bit
                                        rises. A mask bit and a live bit that
                                        change on the same edge take effect for
                                        the same header.
Drain against a counter read, counter   Commands run one at a time through the
clear or table write                    command engine. A counter read's
                                        ``LIVE_LO`` and ``LIVE_HI`` show the
                                        monitor's vector, taken before the
                                        drain, so a drained port that is up
                                        reads 1 there. Its counts include its
                                        drained headers.
Drain and table write staging           Both take ``TW_DATA0`` and ``TW_DATA1``
                                        as they stand when the command is
                                        written.
======================================  =========================================

Resets
------

========================================  =======================================
Event                                     Outcome
========================================  =======================================
Core reset (``rst_n``) alone              Every lane drops its headers in flight.
                                          ``out_valid`` is low from the fifth
                                          ``clk`` edge after ``rst_n`` falls
                                          until the first accepted header leaves.
                                          A header sampled before that either
                                          leaves whole and correct or not at
                                          all. All counts read as zero
                                          afterwards. The liveness vector is
                                          reloaded from the lines. Tables and
                                          configuration keep their contents.
A command in progress at a core reset     Aborted with ``failed``, or ``done``
                                          if the core had finished it before
                                          the reset. An aborted table write may
                                          have reached some lanes and not
                                          others, so you must write it again.
Command during a core reset               ``apb_slverr`` and no effect once the
                                          core reset bit reads 1. Up to about
                                          four ``apb_clk`` cycles after
                                          ``rst_n`` falls a command can still
                                          be accepted, and it ends ``failed``
                                          with no effect.
``STATUS.core reset``                     1 from about two ``apb_clk`` cycles
                                          after the core reset begins until the
                                          core has seen the APB side's request
                                          low after the reset. Commands are
                                          accepted only once it reads 0. A core
                                          reset of under about two ``apb_clk``
                                          cycles with no command busy may not
                                          show in it.
APB reset (``apb_rst_n``) alone           Registers return to their reset
                                          values. Traffic, tables, configuration
                                          and counts are not touched.
A command in progress at an APB reset     The core finishes it, without
                                          reporting back. After the APB reset,
                                          ``STATUS.busy`` reads 1 until the
                                          core is idle, and commands meanwhile
                                          get ``apb_slverr``.
========================================  =======================================

The drain (release 1.1) meets the resets as follows.

========================================  =======================================
Event                                     Outcome
========================================  =======================================
Core reset alone, with ports drained or   The mask and the valid flag are
just after a drain command                cleared on the third ``clk`` edge
                                          after ``rst_n`` falls. The drained
                                          ports carry traffic again from the
                                          first accepted header, where their
                                          live bits are 1. ``DRAIN_VALID``
                                          reads 0 from about two ``apb_clk``
                                          cycles later until the next drain
                                          command, also after a core reset too
                                          short to show in ``STATUS``. A drain
                                          that had finished still shows done.
                                          You must drain again.
A drain command in progress at a core     Aborted with failed, or done if the
reset                                     core had finished it before the
                                          reset. Either way the mask and
                                          ``DRAIN_VALID`` are cleared, and you
                                          drain again once the core reset bit
                                          reads 0.
Drain command in the first APB cycle      ``apb_slverr`` and no effect while
after ``rst_n`` rises                     the core reset bit reads 1, which it
                                          does after a core reset longer than
                                          about two ``apb_clk`` cycles. After a
                                          shorter one the command can be
                                          accepted. It then runs, and it can
                                          still be reported failed, because
                                          the APB side sees the reset only
                                          after the write. The core reset bit
                                          then reads 1 only in the write's
                                          access phase and the cycle after
                                          it, so a later ``STATUS`` read
                                          need not show it. ``DRAIN_VALID``
                                          and the mask words show whether the
                                          mask is loaded.
Read in the first APB cycle after         ``DRAIN_VALID`` reads 0, and
``rst_n`` rises                           ``DRAIN_LO`` and ``DRAIN_HI`` read 0,
                                          after a core reset longer than about
                                          two ``apb_clk`` cycles. After a
                                          shorter one a read of the mask can
                                          meet its clear (see "Access rules").
APB reset alone, with ports drained or    The mask and the valid flag are not
just after a drain command                touched. ``DRAIN_VALID``,
                                          ``DRAIN_LO`` and ``DRAIN_HI`` read the
                                          core's values from the first access
                                          after the reset, because the flag's
                                          synchronizer has no reset. Done reads
                                          0.
A drain command in progress at an APB     The core finishes it, and the mask is
reset                                     loaded. Busy reads 1 until the core
                                          is idle, and done reads 0 after the
                                          reset, so you confirm the drain by
                                          the mask words.
APB reset after the staging writes and    ``TW_DATA0`` and ``TW_DATA1`` are
before the drain command completes        reset to 0. A drain command that
                                          completes after the reset loads an
                                          empty mask, which undrains all
                                          ports, and reports done with
                                          ``DRAIN_VALID`` at 1. A command write
                                          that completes on the edge at which
                                          the APB registers enter reset is
                                          dropped without ``apb_slverr``.
Drain command in the first APB cycle      It waits until ``apb_ready`` is high.
after ``apb_rst_n`` rises                 It gets ``apb_slverr`` while busy
                                          reads 1, and otherwise runs with the
                                          staging words as they stand, which is
                                          0 unless you wrote them after the
                                          reset.
========================================  =======================================

Lane partition ports
--------------------

The lane ``frr_lane`` is a hardened partition. All its inputs and outputs are
registered at its edge. ``rst_n`` is a synchronous reset, driven by a top
register.

====================  ======  ======  ==========================================
Port                  Dir     Width   Description
====================  ======  ======  ==========================================
``clk``               in      1       Core clock
``rst_n``             in      1       Synchronous reset, active low
``in_valid``          in      1       As ``lane{k}_in_valid``
``in_header``         in      320
``in_group``          in      8
``in_length``         in      16
``live_vector``       in      64      Liveness vector from the top,
                                      with the drained ports cleared in
                                      release 1.1
``tw_valid``          in      1       One-cycle table-write request
``tw_target``         in      2       As ``TW_TARGET``
``tw_address``        in      8
``tw_data``           in      256
``tw_done``           out     1       One-cycle pulse when the write is done
``out_valid``         out     1       As ``lane{k}_out_valid``
``out_data``          out     832
``out_bytes``         out     7
``out_port``          out     6
``out_next_hop``      out     16
``out_repaired``      out     1
``out_drop``          out     1
``rep_valid``         out     1       A repair event, in the cycle of its
                                      result
``rep_port``          out     6       Failed egress port
``rep_bytes``         out     17      Bytes to add, ``in_length`` + 40 or + 64
``scan_en``           in      1       Scan shift enable
``scan_in``           in      8       Scan chain inputs
``scan_out``          out     8       Scan chain outputs
====================  ======  ======  ==========================================

The top sends a lane at most one write at a time and waits for its
``tw_done``. A ``tw_valid`` that arrives while a write is pending is ignored.
A ``tw_valid`` sampled on the edge that loads ``tw_done`` starts a new write.

Lane revision B
~~~~~~~~~~~~~~~

Revision B of the lane, the lane of release 1.3, has the ports, timing and
results of release 1.0.1. It clocks the two repair tables only for a header
that is repaired, for a header with an empty cycle behind it, and for a repair
list write (*Imlay-FRR specification*, section "Lane revision B"). The
registers that hold the repair list in stage 7 then keep a stale word while a
result is not repaired, and an unknown one after a reset until the first
read. The repair event outputs are therefore defined only with ``rep_valid``:

===============  ===========================================  ==============
Port             While ``rep_valid`` is 1                     While it is 0
===============  ===========================================  ==============
``rep_port``     Failed egress port                           Undefined
``rep_bytes``    ``in_length`` + 40, or + 64 with an SRH      Undefined
===============  ===========================================  ==============

The top's counters take an event only while ``rep_valid`` is 1, so the counts
are those of release 1.0.1. The outputs of an empty cycle are formed as in
section "Lane outputs", because the header before it always has its repair
list read.

A repair list write still waits only for a cycle with no header in stage 5,
so it completes, and ``tw_done`` pulses, in the same cycle as in release
1.0.1. The repair tables' clock gates have ``scan_en`` as their test enable,
so while it is 1 both tables are clocked in every cycle.
