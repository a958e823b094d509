===============================================================================
Cataract-ARB design plan
===============================================================================

Cataract-ARB is the message-level A/B line arbiter of a feed-handler NIC. It
receives four exchange feeds, each on two lines that carry the same messages
batched differently, emits every message of each feed exactly once and in
sequence order, and merges the four feeds into one 512-bit AXI4-Stream to the
host DMA. It is built in ASAP7 at 1.0 GHz as two levels: the feed partition
``arb_feed``, hardened once and placed four times, and the top level
``arb_top``. The ports, formats and registers are given in the Cataract-ARB
interface specification. This document gives the structure, the floorplan,
the clocking and the derivation of the main sizes and margins.


1. Targets
===============================================================================

The targets of the statement of work are listed below. The slow corner is SS,
0.63 V, 100 C with on-chip variation, and hold is also met at FF.

================================  ============================================
Target                            Value
================================  ============================================
core clock ``clk``                1.000 ns
AXI4-Lite clock ``axil_clk``      2.000 ns, ``clk`` divided by 2
scan shift clock                  10.000 ns
clock uncertainty                 30 ps setup, 8 ps hold
line input delay                  400 ps
timestamp input delay             450 ps
host stream input/output delay    550 ps
AXI4-Lite input/output delay      1.0 ns, against ``axil_clk_out`` at the pin
clock skew across the hierarchy   100 ps
clock insertion delay             600 ps, 710 ps through the divider
flops behind clock gates          at least 90%
idle standard-cell power          at most 15% of full load
SLVT cells                        at most 28% of the cells of each level
static IR drop                    3% per rail (2.5% top, 0.5% partition)
latency                           22 cycles, last line word to first host word
throughput                        one message resolved per cycle per feed
================================  ============================================


2. Structure
===============================================================================

2.1 Feed partition
-------------------------------------------------------------------------------

A partition serves one feed. Its units are listed below.

====================  =========================================================
Unit                  Function
====================  =========================================================
``line_parser`` x2    splits packets into messages, realigns each payload to a
                      16-byte word, computes sequence and unit, drops
                      malformed packets
``msg_buffer`` x2     two 256 x 128 SRAM banks interleaved by word address, a
                      circle of 512 words
``desc_queue`` x2     256 x 64 SRAM FIFO of descriptors with a four-entry
                      head stage, of which two entries are compared, and a
                      bypass
``seq_arbiter``       expected sequences, compare and select of both heads,
                      search beyond the heads, gap timers
``egress_packer``     record header and payload, packed in 32-bit slots
``feed_regs``         configuration and counters on the ``cfg_`` port
``feed_clock``        root clock gate and its wake logic
====================  =========================================================

2.2 Top level
-------------------------------------------------------------------------------

The top's own units are listed below.

====================  =========================================================
Unit                  Function
====================  =========================================================
``line_station``      two register stages for every line, and ``wake``
``link_station``      two-entry valid/ready relay stations on egress links
``stage_fifo`` x4     256 x 128 SRAM staging FIFO with a register bypass
``host_merge``        512-bit host stream, lane k for feed k
``gap_log``           gap events into a 256 x 32 SRAM ring
``axil_slave``        AXI4-Lite slave on ``axil_clk``
``reg_hub``           core-domain register bus with pipeline stations
``ts_station``        timestamp registers with equal delay to every partition
``clock_reset``       clock divider, reset synchronizers
====================  =========================================================

The egress links follow the divide-and-conquer method of building identical
regions once and joining them with latency-insensitive valid/ready links
(Divide-and-conquer FPGA compilation with partial reconfiguration,
'Strategy'). Relay stations can then be added where a wire needs them without
changing either end.

2.3 Memories
-------------------------------------------------------------------------------

All 29 macros are kit fakerams behind the wrappers ``sram_256x128``,
``sram_256x64`` and ``sram_256x32``. They are single-port, give read data in
the cycle after the access, and have a typical timing view only, so they are
timed with a 10% derate. The macros are listed below.

====================  ==================  =======  =====  =====  ==============
Memory                Macro               Per      Top    Total  Size (um)
                                          feed
====================  ==================  =======  =====  =====  ==============
line buffer bank      fakeram_256x128     4        0      16     16.72 x 84.0
descriptor queue      fakeram_256x64      2        0      8      16.72 x 42.0
staging FIFO          fakeram_256x128     0        4      4      16.72 x 84.0
gap log               fakeram7_256x32     0        1      1      8.36 x 42.0
====================  ==================  =======  =====  =====  ==============


3. Throughput
===============================================================================

3.1 Line and egress rates
-------------------------------------------------------------------------------

A packet of the largest accepted size (1,472 bytes) holds a 20-byte header
and N = floor(1,452 / B) blocks of B bytes. It takes ceil((20 + N B) / 8)
beats. A record costs its 16-byte header plus the payload, rounded up to 4
bytes, and a payload takes ceil((B - 2) / 16) buffer words. The rates that
follow for several block sizes are listed below (per line, in messages or
words per cycle; the feed offers twice the line rate to the arbiter).

=======  ======  ======  =========  ==========  ==========  ===============
Block    Blocks  Beats   Line rate  Words per   Egress      Buffer writes
(bytes)  N                          record      words/cyc   words/cyc
=======  ======  ======  =========  ==========  ==========  ===============
16       90      183     0.492      2.00        0.984       0.492
17       85      184     0.462      2.00        0.924       0.462
19       76      183     0.415      2.25        0.934       0.831
24       60      183     0.328      2.50        0.820       0.656
32       45      183     0.246      3.00        0.738       0.492
35       41      182     0.225      3.25        0.732       0.676
64       22      179     0.123      5.00        0.615       0.492
256      5       163     0.031      17.00       0.521       0.491
1,452    1       184     0.005      91.75       0.499       0.495
=======  ======  ======  =========  ==========  ==========  ===============

For every block of 16 bytes or more, egress needs at most one word per cycle
(0.984 at 16-byte blocks), and a line writes at most 0.84 words per cycle
into its buffer. The two banks of a buffer therefore carry at most 1.84 of
their 2 accesses per cycle.

3.2 Arbiter
-------------------------------------------------------------------------------

Both lines full of 16-byte blocks offer 0.984 messages per cycle to the
arbiter, of which half are unique. The arbiter resolves one head per cycle,
so it keeps up with a margin of 1.6%. The workload run shows this, and the
drain run, which fills both queues behind a held gap, shows the full rate of
one resolution per cycle.


4. Tolerances
===============================================================================

4.1 Line skew
-------------------------------------------------------------------------------

When the leading line loses a message, it stores its later messages until
the lagging line delivers the missing one. The tolerance is set by whichever
store fills first: 256 descriptors, or 512 buffer words with each payload
rounded up to whole words. It is given below as a function of block size, in
cycles at full line rate.

==================  ===========  ==============  ==============
Block (bytes)       Words per    Messages held   Skew tolerance
                    payload                      (cycles)
==================  ===========  ==============  ==============
16                  1            256             521
19                  2            256             616
32                  2            256             1,041
34                  2            256             1,103
35                  3            170             755
64                  4            128             1,041
256                 16           32              1,043
1,452               91           5               920
==================  ===========  ==============  ==============

The worst case is the 16-byte block, at 521 cycles (about 0.5 us). A unit
that waits on a skewed line gives up after the timeout and a search pass,
which must exceed the skew. The reset value of the timeout is 1,024 cycles,
the effective minimum, and a pass over a full queue adds at least 256, so
the wait exceeds every tolerance of the table (1,103 cycles at most).

4.2 True gaps at full load
-------------------------------------------------------------------------------

A message lost on both lines stalls its unit until the gap timer expires and a
search pass that started after the expiry has ended, at least 1,024 cycles
and at most about 1,024 + 2 x 512 with the reset value. At full line rate
both queues fill in about 520 cycles, so a true gap in a feed that carries a
single unit at full load costs the messages that arrive once the queues are
full, and they are counted in ``OVERFLOW``. The timeout must still exceed the
line skew (see 'Line skew' above), so this loss cannot be removed by a
shorter timeout. At 16-byte blocks the queues hold 256 messages, which last
2,048 cycles at 0.125 messages per cycle and line, so below about a quarter
of the line rate a true gap costs nothing but the missing message.

The messages lost while the queues are full are lost on both lines, and
once E reaches them they would be a new true gap, whose wait would fill the
queues again. The losses of one wait need not form one run on each line. As
a queue frees one entry at a time, the line stores one message and loses the
next few, and a later wait can begin before E has passed the first wait's
losses. Messages missing on either line can also stand among the losses or
before them. Each line therefore records its losses of a unit as spans,
each running from one past a stored message to one below the next stored
message, and every sequence in a span counts as lost on that line. The open
span, after the last stored message, is held in registers, and the stored
message that closes a span is marked in its queue. A line's oldest queued
message of the unit ahead of E, taken from its head or found by a search
pass when another unit's message stands at the head, shows whether E lies
in a closed span (the message is marked) and that the line has passed E,
because a line carries a unit's messages in order. A unit whose E is lost on
one line and lost or passed on the other skips to the nearer end without a
timeout, within 8 cycles or at the end of the next search pass, with a gap
event (interface specification, 'Gaps'). So every message lost for space is
skipped without the timer, in any number, whatever either line missed among
or before the losses and whatever units stand at the heads, while a message
that neither line carried outside every span still waits for the timer. A
wait that outlasts the queues thus costs the messages of that wait alone,
and after a host stall past its tolerance the loss is that of the stall
alone. The feed delivers every message again once the backlog has drained.
The mark takes the queue word's spare bit. The open span takes two 40-bit
registers and two flags per line and unit, and the oldest queued message
ahead one 40-bit register and three flags per line and unit.

4.3 Host stalls
-------------------------------------------------------------------------------

A staging FIFO cannot write and read its single-port SRAM in one cycle at
full rate. Words pass its bypass while the host is ready, and go to the SRAM
while the host stalls. Once the SRAM holds words, the FIFO refuses input and
drains the SRAM at one word per cycle, and only then returns to the bypass.
Every word that arrived during a stall of T cycles is therefore backed up
into the partition, whose queues absorb it at 0.49 descriptors per cycle and
line. At full load the tolerance is set by the 256-entry queues, about 520
cycles of stall. After a stall, the backlog drains at the difference between
the egress rate (0.50 records per cycle at 16-byte blocks) and the input rate
(0.492), so a backlog of n records clears in about 120 n cycles. At full load
the host must therefore be ready at least 98.4% of the time on average.
Below half load the SRAM adds up to 256 words of tolerance.


5. Latency
===============================================================================

The latency from the last line word of an in-order message at the pins to
the first word of its record on the host stream is at most 22 cycles without
contention. It is counted from the edge at which the first line station takes
the last beat (cycle 0) to the edge that puts the record's header on
``host_tdata`` with ``host_tvalid``. The message passes one register per
cycle, and every feed has the same registers, which are listed below with the
cycle in which each holds the message (L is ``a`` or ``b``).

=======================================  ===============================  =====
Stage                                    Register                         Cycle
=======================================  ===============================  =====
line station beside the west pins        ``line_station`` ``first_L_*``   0
line station beside the partition        ``line_station`` ``feed_L_*``    1
partition input register                 ``line_parser`` ``in_*``         2
parser block tracking and message tail   ``line_parser`` ``s1_*``         3
parser realignment and descriptor        ``line_parser`` ``push_desc``    4
descriptor queue bypass into head stage  ``desc_queue`` ``stage_desc``    5
arbiter compare, then select and emit    ``seq_arbiter`` ``verdict_*``    6
egress command queue                     ``egress_packer`` ``cmd_*``      7
partition output register (header)       ``egress_packer`` ``egr_tdata``  8
relay station beside the partition       ``link_station`` ``out_data``    9
relay station in the spine               ``link_station`` ``out_data``    10
staging FIFO bypass                      ``stage_fifo`` ``head_data``     11
host merge output register               ``host_merge`` ``entry_data``    12
latency                                                                   12
=======================================  ===============================  =====

The partition input register is the parser's first stage. The parser writes
the last payload word to the buffer in the same cycle as it pushes the
descriptor, and the push passes the queue's SRAM straight into the head
stage. The arbiter compares the new head in the cycle after it lands and
emits it from that verdict in the same cycle. The header is built from the
command queue entry, so no buffer read is on the path, and the payload
follows it. The workload run of the testbench measures the same 12 cycles.

The budget leaves 10 cycles for later pipeline stations.


6. Clocks
===============================================================================

6.1 Distribution
-------------------------------------------------------------------------------

``clk`` enters at the south edge below the vertical channel, where a pin
buffer on the rows kept at the channel's foot drives the wire up to the
spine. Its root drives an H-shaped trunk in the spine to the four partition
clock pins, which lie at the middle of each partition's spine-facing edge, so
all four are equidistant. Inside a partition the clock passes one root clock
gate beside the clock pin and then a balanced tree, which also reaches the
SRAM clock pins. The divider flop stands beside the root, is clocked from a
tap early in the trunk, and drives ``axil_clk`` to the AXI4-Lite slave and
``axil_clk_out``.

6.2 Insertion delay
-------------------------------------------------------------------------------

Insertion delay is measured at SS with on-chip variation, from the ``clk``
pin to every register and SRAM clock pin of both levels. The first full pass
(``top_route_6`` with the partition of ``feed_route_3``) read 651.7 ps.
The trunk's length is fixed by the floorplan, so its first-pass delay
becomes its budget, and the partition gets what is left of the 600 ps after
a margin. The split is listed below.

==============================================  ==============  ============
Segment                                         First pass      Budget
                                                (ps)            (ps)
==============================================  ==============  ============
top trunk, ``clk`` pin to partition clock pin   about 220       220
partition clock pin to its sinks, root gate     about 422       330
included
margin                                                          50
``clk`` pin to any ``clk`` sink                 651.7           600
==============================================  ==============  ============

The partition's tree must therefore lose about 90 ps. It is designed for
that, not left to the tree builder's defaults, and is built as follows:

* strong clock buffers,
* clock nets on the upper routing layers, with wider spacing,
* clusters sized so that no clock pin sees more than 60 ps of slew at TT,
* the root gate placed beside the clock pin.

The partition's tree met its share: 202.9 to 313.5 ps from the clock pin
in the slow view of ``feed_route_6``. The top's trunk took about 325 ps to
the partition pins in ``top_route_10``, because it delays the partitions
to the top's own flops (6.3), and flat timing read 660.4 ps of insertion at
SS. The tree stage had estimated 585.5 ps: extracted, every top arrival is
about 60 ps later, and the root buffer at the channel's foot alone takes
157.7 ps at SS in sign-off.

That stage is mostly the 162 um trunk wire up the channel from the pin
buffer, which had 3.4 kohm and 32 fF at the least width. The trunk is now
drawn at five times the least width on M4 to M7, the stage takes 78.8 ps
at SS, and flat timing reads 580.0 ps of insertion (``top_route_14``).

6.3 Skew
-------------------------------------------------------------------------------

Skew is the spread of clock arrival over the sinks of one clock (registers
and SRAM clock pins) across both levels. It must stay within 100 ps for
``clk`` and for ``axil_clk``, at SS and at FF. The top's trunk is balanced
against the partitions' internal latency as given by their timing views.
The top's own flops cannot all be brought to the partitions' mean: the
flops that the tree reaches last (the host merge at the east edge) arrive
about 590 ps after the ``clk`` pin before any delay, and aimed at the mean
the early flops stayed 140 ps ahead of them (``top_route_8``). The top's
flops are therefore delayed up to the latest one, within an insertion goal
of 590 ps, and the trunk then delays the partitions as far as their latest
register stays within the same goal. The trunk then takes more than its
220 ps share (272 ps at the tree stage of ``top_route_10``), which the
partition's latency leaves room for. Each SRAM clock of the top leads its
flops by 30 to 45 ps through a buffer of its own, as in the partition, so
that its inputs meet their 50 ps of hold with few buffers.

The tree builder keeps its clusters to their diameter of 30 um but for
stragglers: on ``top_route_14`` 89 flops stood over 35 um from their leaf
buffer, one 90 um away on a leaf net that spanned 115 um and broke the
clock-pin slew limit at TT. After the builder, a flop more than 35 um from
its leaf buffer moves to the nearest leaf net under the same gate or root
and at the same depth, where that one is at least 10 um nearer and drives
at most 20 flops. A flop still over 35 um from its leaf buffer after that
goes, with the other such flops of its leaf net, to a sibling leaf buffer
of the same cell on the same parent net, placed at their centre, so that
it keeps its enable and depth.

The partition's own sinks spread over about 100 ps at SS (202.9 to 313.5 ps
from the clock pin in the slow view of ``feed_route_6``, the SRAMs led on
purpose), so the spread across both levels cannot fall below that of one
partition, and the 100 ps limit leaves no room for the top.

6.4 Divided clock
-------------------------------------------------------------------------------

The divider flop generates ``axil_clk`` and is not a sink of ``clk``. Its
arrival is reported on its own and is left out of the ``clk`` skew. In the
first full pass it was clocked at the root, about 430 ps ahead of every
other ``clk`` flop. Delaying it to the partitions' arrival would push
``axil_clk`` beyond its 710 ps limit. It is tapped from the trunk instead,
early enough that every ``axil_clk`` sink meets 710 ps through it.
The first pass read 550.5 ps of ``axil_clk`` insertion and 88.1 ps of spread
at SS.

The divider's clear from the core reset register is an ordinary path, timed
at both corners. Paths between ``clk`` and ``axil_clk`` registers are
ordinary synchronous paths as well. STA times them at both corners like any
other, and they take no exception.

The two gate registers that force the slave's outputs low in reset
(``clock_reset``) are the one exception. Their paths to the AXI4-Lite
outputs take two ``clk`` cycles, by the following argument, which
``make proof-gates`` proves by induction from any register state (it fails
on a copy whose gates may load on the last cleared edge). A gate register
loads only when (a) its copy of the divider's register is 0 and the divider
is not being cleared, or (b) the divider is cleared and the shift register
behind the clear holds a one in its middle stage. The copy has the divider's
next-state function (cleared by the same term, otherwise toggled), so it
equals the divider from the first clear on, which every power-up reset gives
within six cycles. In case (a) the divider goes from 0 to 1 at that edge,
so ``axil_clk`` rises with the load and next rises two edges later. In case
(b) the clear is still asserted at the next edge, so ``axil_clk`` cannot
rise there. Every change of a gate is therefore at least two ``clk`` edges
ahead of the next ``axil_clk_out`` edge that samples it, while ``scan_en``
is low, which the functional mode holds.

6.5 Clock gating and idle power
-------------------------------------------------------------------------------

Clock gates are inferred by synthesis on every enabled register, using the
kit's ICG cell with its test enable on ``scan_en``. A partition's root gate
opens when ``wake`` rises, two cycles ahead of the first beat or register
access, and stays open while any message, descriptor, record, register access
or gap event is in flight, and while its reset is asserted and one cycle
after. The registers that decide this run on the ungated clock. A gap event
keeps the gate open until the partition has registered its acceptance and
withdrawn the request, so a stopped partition never holds a stale request
(design review table, row R4).

6.6 Partition port budgets
-------------------------------------------------------------------------------

Every partition port is registered inside the partition and again by a top
station beside its pins, so one set of budgets holds for all four
placements. The share of the cycle kept by the top's side of each crossing is
derived below from the kit's Liberty at SS (DFFHQNx2 clock-to-output 56 ps,
setup 8 ps, BUFx4 43 ps).

=============================================  ==========  ==========
Term (ps)                                      Input       Output
=============================================  ==========  ==========
station clock against the partition's mean     50          50
arrival (half the hierarchy skew)
station clock-to-output, or station setup      56          8
spine wire, 20 um or less                      5           5
top input buffer                               0           43
reserve for repair or a longer route           39          44
budget (``-max``)                              150         150
=============================================  ==========  ==========

The partition keeps the remaining 820 ps of the 1,000 ps cycle, less the 30 ps
uncertainty and the derates. Hold budgets are 0 on both sides, since the
station's fast clock-to-output of 28 ps covers a station clocked up to about
20 ps ahead of the partition's mean, and anything beyond that is repaired on
the top's side. Shift mode keeps the same budgets in picoseconds, because the
wires do not scale with the period.

7. Resets
===============================================================================

Each clock domain has its own reset, and a reset of one domain alone does as
follows.

* A core reset (``rst_n``) is synchronized on ``clk`` and delivered to every
  partition as a registered synchronous reset, from a register of its own
  beside each partition and one for each region of the top. Their bits are
  equal, so synthesis keeps them apart: merged, one flop drove all four
  partitions' resets, and flat timing missed setup by 4.7 ps from it into
  ``u_feed0`` (``metrics14``). It also clears the divider
  while ``scan_en`` is low, so ``axil_clk`` and ``axil_clk_out`` stop, and
  resets the AXI4-Lite slave. The line stations discard input and
  ``host_tvalid`` stays low. Each partition's root gate is held open during
  the reset and one cycle after, so every gated flop is reset.
* An AXI4-Lite reset (``axil_rst_n``) is synchronized on ``clk``, combined
  with the core reset and stretched to 8 cycles, so that the slave sees at
  least four ``axil_clk`` edges while its reset is asserted, even if the
  divided clock restarts late. Only the slave is reset, and the core goes on
  arbitrating. After the reset the slave keeps its address readies low until
  the register bus has no access in flight, so a late response is never
  returned to a new access.

No port accepts a transfer while the logic behind it is in reset. The slave's
ready outputs and ``axil_irq`` are forced low while either reset is
asserted, and its valid outputs while the AXI4-Lite reset is asserted, from
gate registers on ``clk`` (see 'Divided clock'). At power-up the divider can
be cleared before ``axil_clk`` has reset the slave, so its registers alone
would show their power-up values until the first edge after the reset. A
response that was being offered when a core reset alone arrives stays
offered until the master takes it, because the master is not reset with the
core. An access that was accepted and not offered a response when a core
reset arrived is answered with SLVERR once the reset ends (design review
table, row R3).


8. Floorplan
===============================================================================

8.1 Top level
-------------------------------------------------------------------------------

The die is near-square. The partitions stand in two columns and two rows,
north at R0 and south at MX, so that every partition's pins face the spine.
The regions are listed below.

==============  ===============================================================
Region          Content
==============  ===============================================================
north row       ``u_feed0`` (west), ``u_feed1`` (east), orientation R0
south row       ``u_feed2`` (west), ``u_feed3`` (east), orientation MX
spine           second line stations, relay stations, ``reg_hub``,
                ``ts_station``, ``gap_log`` and its SRAM, ``axil_slave``,
                clock root and divider
east strip      the four staging FIFO SRAMs, ``host_merge`` and the host pins
west edge       line pins at the height of the spine, first line stations
south edge      ``axil_*``, ``ts_value``, ``clk``, resets and scan, below the
                vertical channel
==============  ===============================================================

The columns are separated by a channel of at most 10 um. The top routes
to M7, which is vertical, so no net crosses a partition east to west, and
every net between partitions and the edges runs in the spine. The channel
between the north partitions has no rows. The one between the south
partitions carries the south ports' nets and the clock trunk 162 um up to
the spine, and has rows all the way up: its foot of 24 rows holds the
ports' own buffers, and the rows above are blocked for global placement and
opened to repair afterwards, so that those nets get repeaters and hold
buffers along the way. With rows at the foot alone, repair found no place
for either, 46 pins broke the slew limit at SS and the AXI4-Lite inputs
missed hold in shift by 41.3 ps (``top_signoff_9``).

The top's ECO stage repairs slew at SS and then at FF, each corner in a
session of its own, after its hold sessions. A repeater that repair puts
within 12 um of a row, such as beside the channel's rows, is moved onto
that row; one further away, over a partition, is taken out. Nets that the
ECO has not routed yet are judged on placement estimates raised to 1.4
times the platform's capacitance and 1.1 times its resistance a micron,
which is what the routed channel nets measured against their estimate. The
scan enable's distribution is bounded to 32 loads a net, as the
partition's nets are: with up to 107 loads, the router chained the pins on
M1 and M2, and the far pins read 0.338 ns at FF behind a BUFx24. The bound
holds on the scan enable's nets alone, since on the stations' select nets
it put chains of small buffers on paths that then missed setup by
93.7 ps. The second round's slow hold sessions repair to 20 ps, which
covers the last full route's move and the partition outputs' hold that
flat timing reads worse than the views (``top_route_16``).

The die is sized from the partition's abstract, as derived below. Across,
it holds two partitions, the channel and the east strip (a 2 um gap,
the staging FIFO column and a 20 um band for the merge). The channel is the
widest gap up to 10 um that puts the east partitions' pins on the top's M5
tracks. Up, it holds two partitions and a spine of at least 45 um. The core
is rounded to whole sites and rows, and a margin of 2.16 um is kept on every
side.

==========================================  ===============  ===============
Term (um)                                   Across           Up
==========================================  ===============  ===============
partitions                                  2 x 160.06       2 x 160.11
channel, or spine                           9.96             45.09
east strip                                  38.72
core, rounded                               368.82           365.31
die, with both margins                      373.14           369.63
==========================================  ===============  ===============

The four staging FIFO SRAMs stand in one column in the east strip, mirrored
so that their pins face the merge. The top's own cells fill 11.8% of the
area left between the partitions and SRAMs (``top_place_views``), so the die
is set by the partitions and the FIFO column, not by the top's logic.
The top's pins are counted below.

==============  ======  ==========  ===============================
Side            Pins    Layers      Span
==============  ======  ==========  ===============================
west (lines)    592     M4, M6      44.1 um at the height of the
                                    spine
east (host)     578     M4, M6      four groups of one lane each,
                                    beside its FIFO
south           186     M7          30.8 um centred on the channel
==============  ======  ==========  ===============================

8.2 Partition
-------------------------------------------------------------------------------

The partition is a rectangle at 54% starting utilization (cells and macros
over the core), measured on the synthesized netlist before scan and without
the synthesis buffers, which the floorplan removes first and placement
replaces where its nets need them. Its core is
near-square and never narrower than the SRAM row with its three pin
channels. At two units the repaired RTL gives a core of 156.33 x 156.33 um
and, with a 2.16 um margin on every side, a die of 160.65 x 160.65 um
(``feed_route_11``). As built there the utilization is 63.96%, with 3,613
hold buffers from the repair stages (see 'Cells added in layout').

The six SRAMs stand in one row along the north edge, away from the pins:
line A's two banks and its queue in the west half, line B's in the east
half. Each pair's pins face a shared logic channel. The logic band between
the SRAM row and the south edge holds the parsers at the west, the arbiter
in the middle and egress at the east, in the order of the data flow.

All signal pins lie on the south edge: the line pins at the west end, the
egress pins at the east end, and the clock, ``ts_``, ``cfg_``, ``gap_``,
``wake`` and scan pins in the middle. One pin order therefore serves all four
placements. The partition's pins are counted below.

================  ======
Group             Pins
================  ======
lines A and B     148
egress            130
timestamp         48
register port     78
gap events        64
wake, clock,      20
reset, scan
total             488
================  ======


9. Power grid and IR drop
===============================================================================

The static drop limit of 3% per rail is shared as 2.5% at the top (bumps to
partition pins and top cells) and 0.5% inside a partition, because the drops
of the two levels add. The partition has its grid on M1, M2, M5 and M6, with
M5 straps crossing the SRAMs' M4 supply pins and supply pins on M6. Rows
stop 2 um short of an SRAM, so each SRAM edge that faces rows gets one more
M5 strap pair just inside the rail ends, unless a regular pair stands
within 1.35 um of them; otherwise up to 5.4 um of rail drains to one side
only. The top
adds M8 and M9 straps, fed from points along the straps under each bump pad
at a pitch of 40 um or less. The SRAM power for IR analysis is 4.0 mW per
256 x 128, 2.5 mW per 256 x 64 and 1.5 mW per 256 x 32.


10. Scan
===============================================================================

Scan is full and mux-based, with the kit's SDFH flops swapped in after
synthesis by the project's own database script, because the kit's scan flop
has only QN and no asynchronous reset. The partition declares ``scan_en``,
``scan_in[7:0]`` and ``scan_out[7:0]`` in its RTL with the outputs tied low,
so that its LEF and RTL agree.

10.1 Top-level chains
-------------------------------------------------------------------------------

The top has nine chains, listed below. The partitions' scan inputs keep the
drivers that the RTL gives them, and only the top's own segment at the end
of each chain is inserted in layout.

========  ===============  ===================================  ===============
Chain     Input            Path                                 Output
========  ===============  ===================================  ===============
k = 0..7  ``scan_in[k]``   chain k of ``u_feed0``,              ``scan_out[k]``
                           ``u_feed1``, ``u_feed2`` and
                           ``u_feed3`` in that order, then a
                           share of the top's own ``clk``
                           flops
8         ``scan_in[8]``   the top's ``axil_clk`` flops,        ``scan_out[8]``
                           shifted by the divided clock
========  ===============  ===================================  ===============

The partitions come first on purpose. The first full pass put the top's
flops at the head of each chain, so the stitched netlist drove
``u_feed0/scan_in[k]`` from a top flop. The equivalence check takes only top
ports as inserted scan connections and could not name that pin.

10.2 Partition chains
-------------------------------------------------------------------------------

Inside a partition the chains are ordered after the clock tree is built, so
that flops next to each other on a chain share a clock-tree leaf wherever
the chain lengths allow. Such a link is launched and captured by one leaf,
so hold repair in shift is left to the few links between leaves. Ordering
by location alone crosses gating domains whose latencies differ by up to
100 ps, and it fills the partition with hold buffers (design review table,
row C9).

10.3 Rules for every chain
-------------------------------------------------------------------------------

* The divider flop is left out of scan, because it makes ``axil_clk``. Its
  clear is blocked while ``scan_en`` is high.
* No chain ends on a synchronizer's first stage.

The last routed runs of both levels were stitched in the earlier orders. No
run has used the orders of 'Top-level chains' and 'Partition chains' yet.


11. Protocol models
===============================================================================

The ordering and replay rules of the arbiter were model-checked with rumur
before the arbiter's RTL was trusted. ``make model`` generates, compiles and
runs both models (two threads, ten minutes at most each) and fails on any
error, time-out or missing completion line. The models and their last run
are listed below.

================  ==========================================  ==========  =====
Model             Represents                                  States      Time
================  ==========================================  ==========  =====
``arb_messages``  two lines with loss, duplication, skew and  2,593,945   73 s
                  interleaved units into queues of depth 4,
                  two units (four and two sequences)
``arb_pipeline``  the pipeline cycle by cycle: single-port    1,089,934   35 s
                  queue rings of 3 slots, head stages with
                  bypass and refill, search reads, consumed
                  bitmaps, gap timer, lowest-ahead record,
                  3-word buffers with free pointers, egress
                  command queue and egress stall
================  ==========================================  ==========  =====

Both check that every unit emits in strictly increasing sequence order and
exactly once for every message present on either line, that a gap is
declared only for a message in neither queue, and that the design does not
deadlock. The message model treats an unexpected verdict or event as an
error. The pipeline model also checks that no queued or emitted buffer word
is freed or overwritten before egress reads it.

The models leave out the 40-bit wrap, disabled units, register loads of
E[u], counters, multi-word payloads and the bank holding register. The
pipeline model was cut to two sequences per unit, because three passed 15
million states in ten minutes, so the case of row R2 of the review table is
covered by the message model only.

The rules that the models settled are in the interface specification, under
'Arbitration': a search pass ends at the newest entry present at its start,
descriptors are compared with E[u] as they are written, a consumed head costs
one resolution, and the free pointer stops at the nearest unread word in buffer
order. Four counterexamples, found with one rule changed at a time, are
repeated by the testbench: the two lines blocking each other (row 1), the gap
target (row R2), the free pointer in emission order, and a matching descriptor
written behind a finished pass.


12. Trial synthesis and sizing
===============================================================================

12.1 Cell counts
-------------------------------------------------------------------------------

The statement of work estimated 22,000 cells per partition and 12,000 for
the top's own logic. Trial synthesis, with the kit's LVT, RVT and SLVT cells
and flops mapped to scan-capable masters, measured the counts below
(``feed_place_u4``, ``feed_place_u2`` and ``top_place_estimate``).

===================================  ========  ==============
Level                                Estimate  Measured
===================================  ========  ==============
partition, NUM_UNITS 4               22,000    52,050
partition, NUM_UNITS 2               22,000    45,745
top's own logic                      12,000    18,875
===================================  ========  ==============

Each sequence unit costs about 2,700 cells, so ``NUM_UNITS`` is set to 2,
the setting nearest the estimate. The partition is still twice the
estimate, for two reasons. It holds registers that this plan requires: the
head stages of both queues, the 8-entry egress command queue, the bank
holding registers, the registered ports and the 128-bit datapaths. The
kit's only scan-capable flop also has just an inverted output, which brings
inverters behind many flops. The top's own logic is over its estimate for
the same reasons. Its two-stage line and relay stations are registers of
this kind (6,490 flops in all, of which 2,064 are in relay stations).

The planned sizes are therefore corrected, with the function unchanged, to
the figures below. The ceilings of the sign-off limits are twice the
planned sizes.

===================================  ==================  ==========
Level                                Planned, at         Ceiling
                                     synthesis
===================================  ==================  ==========
partition                            46,000              92,000
top's own logic                      19,000              38,000
whole design, four partitions        about 203,000
===================================  ==================  ==========

12.2 Cells added in layout
-------------------------------------------------------------------------------

Hold, repair and clock buffers added in layout are reported beside the
synthesized count and are not part of the planned size. A large share of
hold buffers is a defect of the flow, to be removed at its cause. The last
routed runs gave the counts below.

==============================  ===========  ======  ========================
Level (run)                     Synthesized  Routed  Hold buffers
==============================  ===========  ======  ========================
partition (``feed_route_11``)   48,863       58,661  3,613, which is 6.2%
                                                     of the routed cells
top (``top_route_19``)          19,045       34,760  not counted
==============================  ===========  ======  ========================

Both levels lie within their ceilings. The partition's hold buffers fell
from 13,528 (``feed_route_3``) once its chains were stitched by clock leaf
(design review table, row C9).

12.3 Outline
-------------------------------------------------------------------------------

The outlines follow from the starting utilization, as derived under
'Floorplan'. From RTL freeze they are goals on ``die_area_um2`` in the
sign-off limits. The goals below are about 5% above the dies of the repair
before the loss spans (25,895 um2 and 139,170 um2, ``release_build_9``), so
that the spans' logic fits at the 54% starting utilization. The dies are
those of ``release_build_12``.

==========  ==============  ===============
Level       Die area (um2)  Goal (um2)
==========  ==============  ===============
partition   26,604          at most 27,200
top         142,452         at most 146,700
==========  ==============  ===============


13. RTL freeze
===============================================================================

The RTL of both levels is frozen at commit ``2bc369d``. The first full
pass through layout and sign-off called for the RTL changes made by that
commit and the two before it (``1d6dbb1`` and ``c90b4dd``). A waiting
unit's gap timer no longer pauses in the cycle in which a fresh queue head
has no verdict yet, which had delayed a gap by one cycle for each message
that arrived into the other line's empty queue (testbench run
``test=gaps``, which fails on the RTL before the fix).
The top also logs the unit bits above ``NUM_UNITS`` as zero, because the
partitions drive them from tie cells that their timing views leave without
arcs, and it clears them with a mask that the four-state simulation in
Icarus can elaborate.

Two changes followed the freeze, both in the host merge, because
``host_tready`` comes about 550 ps after the flops' mean clock. First, the
output data register had its clock gate inferred from its load enable,
which holds ``host_tready``, and the gate's enable check missed by 52.5 ps
at SS in sign-off (``top_signoff_7``). The register was put behind a gate
of its own, with ``host_tready`` selecting between the new beat and the held
one at its data inputs (``b566fac``). That moved the miss to hold at the
512 data selects: -25.1 ps at FF after global route, with -2.7 ps of setup
at SS on the same paths (``top_route_12``). The data flops' clock arrives
29 ps before the mean at SS but 100 ps after it at FF, since their branch
is mostly wire and the mean is set by flops behind delay buffers, so no
delay on these paths meets both checks.

The output stage is now a two-entry buffer. Each entry loads on an
accepted beat alone, a read pointer selects the entry on the host ports,
and ``host_tready`` reaches only the read pointer, ``host_tvalid`` and the
full flag. Synthesis keeps those flops out of its clock gating and
asserts their count. The lanes see ``!full`` as ready, exactly as they saw
the skid register's ready before, so the stream's cycle behaviour is
unchanged.

Two selects were then copied, on the routed top's figures
(``top_signoff_8``). A link station's skid valid flag selected all 128
bits of its output register through a chain of seven buffers, and setup
missed by 40.3 ps at SS. Each quarter of the register now selects by its
own copy of the flag. The host merge's read pointer selected all 576 data
and keep outputs, and output setup missed by 17.3 ps at SS on 38 of them.
Each half lane now has its own copy of the pointer. A copy loads exactly
as the flag or pointer that it copies, so the cycle behaviour is
unchanged. Synthesis keeps the 48 copies and flags apart and asserts their
count.

Each later change to ``rtl/`` needs a reason from a sign-off or flow report,
a review finding or a failing test, and its commit message must give it.
Line and branch coverage of both levels is measured in CI from the freeze
on, against a floor of 90%.
