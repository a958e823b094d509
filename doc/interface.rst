===============================================================================
Cataract-ARB interface specification
===============================================================================

Cataract-ARB receives four exchange feeds, each on two lines (A and B), and
delivers every message of each feed exactly once, in sequence order, to the
host DMA. This document gives what is seen at the ports and in the registers
of the top level ``arb_top`` and of the feed partition ``arb_feed``. The
floorplan, clocking and derived budgets are in the Cataract-ARB design plan.

Times are in cycles of ``clk`` (1.000 ns) unless stated. Bit 0 is the least
significant bit, and byte 0 of a bus is bits 7:0.


1. Top-level ports
===============================================================================

The top-level ports are listed below. F is the feed number (0 to 3) and L is
the line (``a`` or ``b``). Every input and output is sampled or launched on
the rising edge of ``clk``, except the AXI4-Lite ports, which belong to
``axil_clk_out``.

=========================  =====  ======  =========================================
Port                       Dir    Width   Function
=========================  =====  ======  =========================================
``clk``                    in     1       core clock, 1.000 GHz
``rst_n``                  in     1       core reset, active low, asynchronous to
                                          the design, synchronized inside
``axil_rst_n``             in     1       AXI4-Lite reset, active low, synchronized
                                          inside
``lineF_L_tdata``          in     64      line data, byte 0 first on the wire
``lineF_L_tkeep``          in     8       byte qualifiers
``lineF_L_tvalid``         in     1       beat valid (no TREADY: a line is never
                                          stalled)
``lineF_L_tlast``          in     1       last beat of a packet
``host_tdata``             out    512     host stream, lane k is bits 128k+127:128k
``host_tkeep``             out    64      byte qualifiers, all 16 bytes of a lane
                                          alike
``host_tvalid``            out    1       beat valid
``host_tready``            in     1       host ready
``ts_value``               in     48      timestamp, free-running, from the time
                                          base of the NIC
``axil_clk_out``           out    1       AXI4-Lite clock, ``clk`` divided by 2
``axil_awaddr``            in     16      write address (byte address)
``axil_awvalid``           in     1
``axil_awready``           out    1
``axil_wdata``             in     32
``axil_wstrb``             in     4
``axil_wvalid``            in     1
``axil_wready``            out    1
``axil_bresp``             out    2       OKAY (0) or SLVERR (2)
``axil_bvalid``            out    1
``axil_bready``            in     1
``axil_araddr``            in     16      read address (byte address)
``axil_arvalid``           in     1
``axil_arready``           out    1
``axil_rdata``             out    32
``axil_rresp``             out    2       OKAY (0) or SLVERR (2)
``axil_rvalid``            out    1
``axil_rready``            in     1
``axil_irq``               out    1       level interrupt, ``axil_clk_out`` domain
``scan_en``                in     1       scan shift enable
``scan_in``                in     9       chains 0 to 7 on ``clk``, chain 8 on
                                          ``axil_clk``
``scan_out``               out    9       chain outputs
=========================  =====  ======  =========================================

The AXI4-Lite master is clocked by ``axil_clk_out``. Its ports are timed
against that clock at the pins. ``axil_clk_out`` stops while the core reset is
asserted (see 'Resets' below).


2. Feed partition ports
===============================================================================

``arb_feed`` is placed four times as ``u_feed0`` to ``u_feed3``. Its ports
are listed below. All are on ``clk``. Every input and every output is
registered inside the partition, except ``wake``, which feeds the root clock
gate's enable register.

=========================  =====  ======  =========================================
Port                       Dir    Width   Function
=========================  =====  ======  =========================================
``clk``                    in     1       core clock, ungated
``rst_n``                  in     1       synchronous reset, active low, from the
                                          top's reset register
``line_a_tdata``           in     64      line A beat, as at the top's pins, two
                                          cycles later
``line_a_tkeep``           in     8
``line_a_tvalid``          in     1
``line_a_tlast``           in     1
``line_b_*``               in             line B, as line A
``egr_tdata``              out    128     record words
``egr_tvalid``             out    1
``egr_tready``             in     1
``ts_value``               in     48      timestamp from the top's station
``cfg_req``                in     1       register access, one cycle
``cfg_write``              in     1       1 for a write
``cfg_addr``               in     10      word address within the feed window
``cfg_wdata``              in     32
``cfg_ack``                out    1       access complete, one cycle
``cfg_rdata``              out    32      read data, valid with ``cfg_ack``
``cfg_err``                out    1       address not mapped, valid with
                                          ``cfg_ack``
``gap_valid``              out    1       gap event pending
``gap_ready``              in     1       gap event accepted
``gap_unit``               out    3
``gap_seq``                out    48      first missing sequence, low 48 bits
``gap_count``              out    11      messages skipped, saturating at 2047
``wake``                   in     1       open the root clock gate
``scan_en``                in     1
``scan_in``                in     8
``scan_out``               out    8       tied low in the RTL, driven after scan
                                          insertion
=========================  =====  ======  =========================================

The register port carries one access at a time. After ``cfg_req``, the
partition answers with ``cfg_ack`` exactly three cycles later, and the top
issues no other request before that ``cfg_ack``. ``wake`` reaches the
partition at least two cycles before ``cfg_req`` and one cycle before the
first line beat of a packet. The partition registers it on the ungated clock
and opens its root gate from that register, in time for the edge that
captures the beat.

A gap event is offered with ``gap_valid`` and its fields held until the cycle
in which ``gap_valid`` and ``gap_ready`` are both high. ``gap_valid`` falls in
the next cycle unless a further event is offered.


3. Line packet format
===============================================================================

3.1 Packet
-------------------------------------------------------------------------------

A packet is a sequence of beats ending with ``tlast``. Byte k of a packet is
byte (k mod 8) of beat k/8. Every beat but the last carries eight bytes
(``tkeep`` all ones). The last beat carries 1 to 8 bytes from byte 0 upwards
(``tkeep`` of the form 2^n - 1). Beats may be separated by idle cycles. The
multi-byte fields below are big-endian.

==========  ======  ==========================================================
Bytes       Size    Field
==========  ======  ==========================================================
0 to 9      10      session
10 to 17    8       sequence of the first message
18 to 19    2       message count
20 onward           message blocks
==========  ======  ==========================================================

Each message block is a 2-byte length N followed by N bytes of payload. The
message with index i in the packet (from 0) has the sequence of the first
message plus i, modulo 2^64. A packet with a count of 0 carries no block and
is accepted (a heartbeat).

3.2 Acceptance
-------------------------------------------------------------------------------

The session is compared with the session registers of the enabled units.
The unit of every message of the packet is the index of the matching
register. A packet whose session bytes match no enabled unit is discarded
and counted in ``UNKNOWN_SESSION`` alone, whatever follows. A packet that
ends before its 10 session bytes is malformed. When several enabled units
hold the same session, the lowest index is used.

A packet is malformed when it is shorter than 20 bytes, longer than 1,472
bytes (the UDP payload of a 1,500-byte Ethernet frame), has a block length
below 14 (a block under 16 bytes), has a block that runs past the packet's
end, holds more or fewer blocks than its count, or breaks the ``tkeep`` rule.
The message blocks that were complete before the fault are delivered, and
the rest of the packet is discarded. A packet longer than 1,472 bytes faults
at its 1,473rd byte. A beat that breaks the ``tkeep`` rule faults at its
first byte, so a block that ends in it is not delivered. The packet is
counted once in ``MALFORMED``.

A message's words are written to its line's buffer as they arrive, and the
message enters the queue when its last byte arrives. A message is discarded
and counted in ``OVERFLOW`` when one of its words finds no free buffer word
on arrival, even if space frees before its last byte, or when it finds no
free queue entry. Later messages of the same packet are still written if
they fit.

3.3 Limits
-------------------------------------------------------------------------------

The limits that follow from the format are listed below.

==================================  ===============  ==============================
Quantity                            Value            Note
==================================  ===============  ==============================
smallest payload                    14 bytes         16-byte block
largest payload                     1,450 bytes      one block in a 1,472-byte packet
largest packet                      1,472 bytes
blocks in the largest packet        90               16-byte blocks
line rate at full load              0.492 msg/cycle  90 blocks in 183 beats
==================================  ===============  ==============================


4. Record format
===============================================================================

Every emitted message leaves as one record on ``egr_tdata`` and then on host
lane F. A record is a 16-byte header followed by the payload. It occupies
the record length rounded up to a multiple of 4 bytes, and the next record
starts in the next 32-bit slot. Records fill each 128-bit word from bit 0
upwards, so byte j of a word is bits 8j+7:8j, in AXI4-Stream order.

The header is four 32-bit slots, listed below in stream order.

======  ========  =============================================================
Slot    Bits      Field
======  ========  =============================================================
0       11:0      record length in bytes, header included (30 to 1,466)
0       15:12     unit (bit 15 is 0)
0       31:16     timestamp bits 47:32
1       31:0      timestamp bits 31:0
2       31:0      sequence bits 31:0
3       31:0      sequence bits 63:32
======  ========  =============================================================

The payload follows from slot 4, byte 0 of the payload first. The bytes
between the end of the payload and the next 32-bit boundary are zero.

When the partition has no further record to start, it completes the current
word with zero slots and sends it. A host therefore reads a lane as follows:
a zero slot is padding and is skipped, and a non-zero slot starts a record
whose length is in bits 11:0. The first slot of a record is never zero,
because its length is at least 30.

The sequence is the full 64-bit sequence of the message. The timestamp is
``ts_value`` as seen by the arbiter in the cycle in which it resolved the
message. That value was at the top's ``ts_value`` pins three cycles earlier
(see 'Timestamp station' below), so it is never earlier than the arrival of the
message's last line beat and never later than the record's first word on the
host stream.


5. Arbitration
===============================================================================

5.1 Sequence compare
-------------------------------------------------------------------------------

Each enabled unit u has a 64-bit expected sequence E[u]. The descriptor of a
queued message holds the low 40 bits of its sequence. A queue head of unit u
with sequence s is compared with d = (s - E[u]) mod 2^40.

========================  ===========  ========================================
d                         Verdict      Action
========================  ===========  ========================================
0                         match        emitted with sequence E[u]; E[u] += 1
1 to 2^39 - 1             ahead        waits
2^39 to 2^40 - 1          behind       dropped as a duplicate
========================  ===========  ========================================

A head whose unit is disabled is dropped. A dropped message needs no egress,
so drops go on while egress is stalled. An emitted message needs a free entry
in the egress command queue (8 entries).

5.2 Order
-------------------------------------------------------------------------------

At most one message is resolved (emitted, dropped or skipped) per cycle. When
both heads can be resolved in one cycle, line A's head is taken first. A head
that was already emitted by the search (see 'Search' below) is skipped without
output. Emissions of one unit are in strictly increasing sequence order with no
repeat. Messages of different units are emitted in the order in which they are
resolved.

5.3 Search
-------------------------------------------------------------------------------

A line's queue can hold a unit's expected message behind a head of another
unit, and the two lines can block each other so. A unit is waiting when a
message of that unit is queued on either line with verdict ahead and no
queued message of that unit matches at a head. A unit also counts as
waiting once a search has seen an ahead entry of it since E[u] last
changed. While no head can be resolved, the arbiter searches each queue, one
entry per cycle and queue, from the head to the newest entry present when
the pass starts. Entries pushed during a pass are covered by the next pass,
and passes repeat while a unit waits and no head can be resolved. Every
descriptor is also compared with E[u] of its unit as it is written, so that a
matching entry written behind a finished pass voids that pass for its unit,
and an ahead entry enters the unit's lowest-ahead record. A queue write takes
the SRAM port first, then a head refill, then a search read. A found entry (the expected sequence
of its unit) is emitted out of arrival order, in a cycle in which no head is
resolved, and is marked in that line's consumed bitmap. The head skips it
later. During a pass the arbiter also records, for each unit, the queued
message with the smallest verdict-ahead distance d.

5.4 Gaps
-------------------------------------------------------------------------------

Each unit has a gap timer. It counts while the unit is waiting and is
cleared when E[u] changes or the unit stops waiting. When the timer has
reached the timeout (``GAP_TIMEOUT``) and a search pass of both queues that
started after that has ended without finding E[u], a gap is declared:

* a gap event {unit, E[u] bits 47:0, count} is offered on the ``gap_`` port,
  where count is the number of skipped sequences, saturating at 2047;
* E[u] moves to the smallest queued sequence of unit u that is ahead,
  over both queues (design review table, row R2);
* ``GAPS`` and ``GAP_MESSAGES`` of the unit count the event and the skipped
  messages.

A gap is therefore declared only for messages in neither queue. At most one
gap is declared per completed pass, for the lowest eligible unit first, and
only one gap event is held at a time. A further expiry waits until the event
is accepted. A pass in which a matching entry was seen but could not be
taken (a hit was already pending on that line) declares no gap for that
unit. The effective timeout is the larger of ``GAP_TIMEOUT`` and 1,024
cycles, which exceeds a full search pass of both queues (at most 2 x 256
cycles with writes taking the queue's port first). A new ``GAP_TIMEOUT``
applies at once, to running timers too.

A message that a line loses for space (counted in that line's
``OVERFLOW``) can no longer arrive on that line. A line must carry the
messages of a unit in increasing sequence order, with any number missing,
so a line whose head of unit u is ahead of E[u] can no longer deliver E[u]
either. A line's losses of a unit between two of its stored messages of
that unit form a span, which runs from one past the earlier stored message
to one below the later. Every sequence in a span counts as lost on that
line, one that the line never carried included. The spans are recorded as
follows:

* The open span, after the line's last stored message of the unit, is held
  in registers for each line and unit. Before the first stored message of
  the unit since a clear, it begins at its first loss.
* The stored message that closes a span is marked in the queue.
* A lost or stored message whose sequence is not ahead of the line's last
  arrival of the unit leaves the span unchanged.

For each line and unit u, the line's oldest queued message of unit u that
is ahead of E[u] is known from the line's head when the head is a message of
unit u whose verdict is ahead. Otherwise it is the first such message that a
search pass finds, once a whole pass has run with E[u] unchanged, or a
message written after that pass while the pass had found none. Because a
line carries a unit in order, it has the line's lowest queued sequence of
the unit above E[u]. E[u] is lost on a line when it lies inside that line's
open span, or when that oldest queued message ahead is marked, because the
stored message before it is already behind E[u]. E[u] is passed on a line
when it is lost there or when the line holds such a message. Messages of
other units at either head or between do not change either test, for any
number of units and any order of units on the lines. When E[u] of a waiting
unit is lost on one line and lost or passed on the other, a gap is declared
without the timer. E[u] then moves to the lower of the two lines' ends,
which is one past the open span's last loss, or the sequence of the oldest
queued message ahead. Every sequence that a line lost for space is
therefore skipped without the timer once the other line has lost or passed
it, whatever either line never carried among or before the losses. A
sequence that neither line carried is skipped with the losses when it lies
inside a span of one line and the other line has lost or passed it, since
neither line can still deliver it. Outside every span such a sequence is a
true gap, and it waits for the timer. The event counts the skipped
sequences as above. Once the previous gap event has been accepted, this
happens within 8 cycles of E[u] becoming lost and passed so, or, where a
line's message that shows it is not at that line's head, within 8 cycles of
the end of the first search pass that starts after E[u] last changed.
Passes run while a unit waits and neither head can be resolved. A load of
E[u] or a disable of the unit clears its spans, and the marks of the unit
already queued at that time are not used until that line's queue has been
empty.

A load of E[u] from the registers stalls resolution in that cycle and the
next, and the heads' verdicts are formed again in the cycle after, so a load
costs resolution three cycles. A gap move stalls it for three cycles too.

A consumed head is skipped in one cycle, which counts as that cycle's
resolution like a drop. When both lines have a search hit in one cycle, line
A's is emitted first.

5.5 Buffer space
-------------------------------------------------------------------------------

Each line's buffer is a circle of 512 words of 16 bytes. A payload starts on
a word and takes ceil(N / 16) words. Space is freed in queue order as the
head passes entries, emitted, dropped or skipped, but never past the first
word of any emitted message of that line that egress has not yet read. Since
the search emits out of arrival order, that word is the one nearest the free
pointer in buffer order, not the oldest in emission order.


6. Throughput and tolerances
===============================================================================

Each feed resolves one message per cycle while both queues hold messages,
and egress sends one word per cycle. The tolerances derived from these rates
are given in the design plan under 'Tolerances'.


7. Top level
===============================================================================

7.1 Line stations
-------------------------------------------------------------------------------

Every line passes two register stages at the top, so a partition sees each
beat two cycles after the pins. ``wake`` of feed F is the OR of the valids of
the feed's first stage and of a register access to the feed two cycles ahead.
During a core reset the line stations hold their valids low.

7.2 Host merge
-------------------------------------------------------------------------------

Each feed's record words pass a two-entry relay station beside its partition,
a second one in the spine, and the feed's staging FIFO. The merge forms one
host beat from every lane whose FIFO has a word. ``host_tvalid`` is high when
at least one lane carries a word. While it is high, ``host_tkeep`` bits
16k+15:16k are all ones for lane k when it carries a word and zero otherwise,
and the data of an empty lane is zero. While ``host_tvalid`` is low,
``host_tdata`` and ``host_tkeep`` are not defined. While ``host_tvalid`` is
high and ``host_tready`` is low, the beat is held unchanged, and a word that
becomes ready meanwhile waits for a later beat.

7.3 Staging FIFO
-------------------------------------------------------------------------------

A staging FIFO passes words through its bypass register while the host is
ready. When the host stalls, further words go to its 256 x 128 SRAM. Once the
SRAM holds words, the FIFO accepts no input and reads the SRAM every cycle
that the host allows until it is empty, and then returns to the bypass. This
keeps order on a single-port memory (design review table, row R1). The
recovery after a stall of S cycles at full load therefore takes about S
cycles, during which the partition's queues absorb the input.

7.4 Timestamp station
-------------------------------------------------------------------------------

``ts_value`` is registered at the south pins and again in the spine, and
delivered to all four partitions with the same delay. The partition
registers it once more, so the arbiter sees the value of the pins three
cycles earlier.

7.5 Gap log
-------------------------------------------------------------------------------

Gap events of the four partitions are written to a ring of 128 entries in the
256 x 32 SRAM. An entry is two words, listed below.

======  ========  ============================================================
Word    Bits      Field
======  ========  ============================================================
0       15:0      sequence bits 47:32
0       26:16     messages skipped (saturating at 2047)
0       29:27     unit
0       31:30     feed
1       31:0      sequence bits 31:0
======  ========  ============================================================

Entry i is at byte address 0x0800 + 8i. ``GAP_WRITE_INDEX`` counts entries
written and ``GAP_READ_INDEX`` is advanced by the host, both modulo 256. An
entry that has not been written since power-up reads as an undefined value,
because the log's SRAM is not cleared by reset. The
log is full when they differ by 128. An event that meets a full log is
discarded and counted in ``GAP_OVERFLOW_COUNT``, and ``IRQ_STATUS`` bit 1 is
set. The log accepts one event every two cycles. Requests of several feeds
are served round robin, starting after the feed served last. After reset,
feed 0 is served first.


8. Registers
===============================================================================

8.1 Access rules
-------------------------------------------------------------------------------

The register space is 64 KB. Every register is 32 bits and word aligned.
Address bits 1:0 are ignored. A write must have all four strobes set. The
access rules are listed below.

=============================================  ================================
Access                                         Response
=============================================  ================================
read or write of a mapped register             OKAY
write to a read-only register                  OKAY, no effect
write with a strobe low                        SLVERR, no effect
access to an unmapped address                  SLVERR, read data 0
=============================================  ================================

The slave serves one access at a time. When a read and a write (address and
data both valid) are both valid at the edge at which the idle slave chooses
its next access, the read is taken first.
The write address and data are accepted together, in the same cycle.

8.2 Top registers
-------------------------------------------------------------------------------

The top registers are listed below (byte addresses).

=======  ======================  ====  ==========  ===============================
Offset   Name                    Type  Reset       Function
=======  ======================  ====  ==========  ===============================
0x0000   ``ARB_ID``              RO    0x41524201  identification
0x0004   ``ARB_INFO``            RO    -           bits 3:0 NUM_UNITS, bits 7:4
                                                   number of feeds (4)
0x0010   ``IRQ_STATUS``          RW1C  0           bit 0 log not empty (read only,
                                                   follows the log), bit 1 log
                                                   overflow (sticky)
0x0014   ``IRQ_ENABLE``          RW    0           bits 1:0
0x0020   ``GAP_WRITE_INDEX``     RO    0           bits 7:0
0x0024   ``GAP_READ_INDEX``      RW    0           bits 7:0
0x0028   ``GAP_OVERFLOW_COUNT``  RO    0           events discarded at a full log
0x0030   ``HOST_STALL_CYCLES``   RO    0           cycles with host_tvalid high
                                                   and host_tready low
0x0800   ``GAP_LOG``             RO    -           256 words (see 'Gap log' above)
=======  ======================  ====  ==========  ===============================

``axil_irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero.

8.3 Feed registers
-------------------------------------------------------------------------------

Feed F's window starts at 0x1000 (F + 1) and is 4 KB. ``cfg_addr`` is the
byte offset within it divided by 4. The feed registers are listed below.
Counters are 32 bits and wrap.

=======  ======================  ====  =======  ===============================
Offset   Name                    Type  Reset    Function
=======  ======================  ====  =======  ===============================
0x000    ``UNIT_ENABLE``         RW    0        bit u enables unit u
0x004    ``GAP_TIMEOUT``         RW    1024     bits 23:0, cycles
0x008    ``FEED_INFO``           RO    -        bits 3:0 NUM_UNITS
0x040    ``A_PACKETS``           RO    0        packets accepted whole, line A
0x044    ``A_MESSAGES``          RO    0        messages queued, line A
0x048    ``A_MALFORMED``         RO    0        malformed packets, line A
0x04C    ``A_UNKNOWN_SESSION``   RO    0        packets of no enabled session
0x050    ``A_OVERFLOW``          RO    0        messages lost for space
0x060    ``B_*``                 RO    0        line B, as 0x040 to 0x050
0x100    ``U0_SESSION_0``        RW    0        session bytes 0 to 3, byte 0 in
                                                bits 7:0
0x104    ``U0_SESSION_1``        RW    0        session bytes 4 to 7
0x108    ``U0_SESSION_2``        RW    0        session bytes 8 and 9, bits 15:0
0x10C    ``U0_EXPECTED_LO``      RW    0        E[0] bits 31:0
0x110    ``U0_EXPECTED_HI``      RW    0        E[0] bits 63:32
0x114    ``U0_EMITTED``          RO    0        messages emitted
0x118    ``U0_DROPPED``          RO    0        duplicates and disabled-unit
                                                drops
0x11C    ``U0_GAPS``             RO    0        gap events
0x120    ``U0_GAP_MESSAGES``     RO    0        sequences skipped by gaps
0x100 +  ``Uu_*``                               unit u at 0x100 + 0x40u
0x40u
=======  ======================  ====  =======  ===============================

``GAP_MESSAGES`` adds each gap's full count of skipped sequences modulo
2^32. A packet whose messages were partly lost to ``OVERFLOW`` still counts
in ``PACKETS`` when it has no format fault. Bits that a register does not
define read as zero.

A write to ``EXPECTED_LO`` is held in a staging register, and a write to
``EXPECTED_HI`` loads E[u] with both halves at once. Each unit has its own
staging register, which is not readable. ``EXPECTED_LO`` reads E[u] bits
31:0. Software sets E[u] while the unit is disabled and then enables it.
Registers of units at or above NUM_UNITS are unmapped.

8.4 Outcomes of meeting requests
-------------------------------------------------------------------------------

Wherever two requests can meet on one address or resource, the outcome is
the one listed below.

===============================================  ==============================
Meeting                                          Outcome
===============================================  ==============================
both heads resolvable in one cycle               line A first
a search hit and a head resolvable               the head first, the hit later
a buffer write and an egress read on one bank    the read, the write waits in
                                                 a holding register
a queue write and a search or refill read        the write first
a counter read in the cycle it counts            the value before the increment
a packet and a ``UNIT_ENABLE`` or session write  its session matched against
                                                 the old or the new value
                                                 (free)
``EXPECTED_HI`` write and an emit of that unit   the write wins, resolution
                                                 stalls three cycles
gap events of several feeds                      round robin
a gap log write and a register read of the log   the write first, the read
                                                 waits one cycle
a gap event at a full log                        discarded, counted, IRQ bit 1
a staging FIFO with words and new input          input refused until empty
``IRQ_STATUS`` bit 1 set and cleared in one      set wins
cycle
an AXI4-Lite read and write                      the read first when both are
                                                 valid at the edge at which the
                                                 idle slave chooses
===============================================  ==============================


9. Resets
===============================================================================

Each clock domain has its own reset. The behaviour of each, asserted alone,
is given below.

=====================  ========================================================
Reset                  Behaviour
=====================  ========================================================
``rst_n`` low          synchronized on ``clk`` (two stages). The whole core,
                       the partitions and the AXI4-Lite slave are reset.
                       The divider is cleared three cycles after the reset
                       reaches the core, so the slave sees reset edges before
                       ``axil_clk`` and ``axil_clk_out`` stop. Line input is
                       discarded, ``host_tvalid`` is low and every AXI4-Lite
                       ready and ``axil_irq`` are low. A response that the
                       slave was offering stays offered, unchanged, until
                       the master takes it. Registers return to their reset
                       values.
``axil_rst_n`` low     synchronized on ``clk``, stretched to at least 8 cycles
                       of ``clk`` (4 edges of ``axil_clk``), and held for 8
                       cycles after ``axil_clk`` restarts. ``axil_rst_n``
                       must stay low for at least three ``axil_clk_out``
                       cycles (six ``clk`` cycles). Only the slave is reset,
                       and arbitration and the host stream go on. Registers
                       keep their values. All ready and valid outputs of the
                       slave and ``axil_irq`` are low while it is reset,
                       from the fifth ``clk`` cycle of the reset on, at
                       power-up too. After the reset,
                       ``axil_awready`` and ``axil_arready`` stay low until
                       the register bus has no access in flight.
=====================  ========================================================

An access that the slave had accepted and not yet offered a response for
when a core reset arrived is remembered by flags that only ``axil_rst_n``
clears, and is answered with SLVERR (read data 0) once the core reset has
ended (design review table, row R3). Because those flags are cleared only by
``axil_rst_n``, both resets must be asserted together at power-up. An access
may start in the first ``axil_clk_out`` cycle after a reset ends. No port
accepts a transfer while the logic behind it is in reset.


10. Scan
===============================================================================

Scan is mux scan. ``scan_en`` high shifts every chain by one bit per clock
edge. Chain k (0 to 7) of the top runs from ``scan_in[k]`` through chain k
of ``u_feed0`` to ``u_feed3``, as the RTL connects them, and then through the
top's own ``clk`` flops to ``scan_out[k]``. Chain 8 holds the
``axil_clk`` flops. The ``axil_clk`` divider is not scanned, and its clear is
blocked while ``scan_en`` is high. In the RTL the partition's scan outputs
are tied low, and the top wires each chain through the four partitions, so
its scan outputs read low until scan is inserted.
