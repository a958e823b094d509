===============================================================================
Partition on the repaired RTL: feed_route_9 and feed_route_10
===============================================================================

``feed_route_9`` is the partition built from an empty build folder on the
repaired RTL of ``rtl_repair_1`` (``make feed-views`` at a9fda9a, 12:14 to
13:31 UTC, 4 threads and 8 for routing). ``feed_signoff_11`` is the whole
``signoff run signoff/arb_feed.toml -j 4 --record`` on it, started by
``make signoff SIGNOFF_FLAGS=--record`` at d070a30, which changed no layout
input. It gave SIGNOFF FAIL on four checks, with 23 passing.

.. code-block:: text

   FAIL  clocks  slew/func/TT: 108.13 ps (at most 60),
                 g_line[0].u_parser.s1_tail_valid_reg/CLK; 17 of 9486 pins over
   FAIL  ir      drop/VSS: 0.701 % (at most 0.5), 4.91 mV at
                 clkbuf_leaf_25_g_line[0].u_buffer.clk (127.656, 129.06)
   FAIL  rtl     registers: 163 of 9553 registers' next states differ from the
                 RTL: u_arbiter.g_lost[0].run_first[0][0], ...
   FAIL  goals   die_area_um2: 26586 (at most 25900)
   SIGNOFF FAIL arb_feed (not signed off): 23 passed; failed: rtl, ir, clocks, goals

Setup passes by +12.3 ps at SS and hold by +5.6 ps at FF, in both modes.
The bench, coverage (99.89% of lines, 99.35% of branches), mutants (26 of
30, 19 of 20 in control logic), the gate-level bench (24 of 24), equivalence,
LVS, DRC and routing pass.

1. Clock-pin slew
===============================================================================

The tree builder left one flop on ``clknet_2_1_0``, a level-2 net that
drives ten leaf buffers, 87 um from its driver. The tree stage's database
already shows it, so neither the repair nor the ECO stage caused it. The
slew at that flop's pin and at the leaf buffers beside the long branch rose
over the 60 ps of the limit. The tree stage now moves every flop on a net
that also drives tree buffers to the nearest leaf net below that net
(4cf00c1). On the same placement it moved two flops, the one above to a
leaf 33.0 um away and one other by 19.0 um.

2. Static drop
===============================================================================

The VSS drop peaked beside line 1's bank 0 SRAM. The tree stage had brought
that SRAM's clock from more than 45 ps ahead of the flops' mean to 17.6 ps
ahead with one delay buffer, and its 128 write data inputs then took chains
of hold buffers: 154 within 8 um of its pins, among 4,187 hold buffers in
all (3,457 in ``feed_route_8``). A delay buffer after which an SRAM is less
than 30 ps ahead is now taken out again (96aa132), which left that SRAM at
242.1 ps against a mean of 302.4 ps. A trial that moved late SRAMs one tree
level up through a buffer beside the pin made the queue SRAMs later still
(310.6 and 315.1 ps) and was dropped. Four SRAMs stay 6 to 26 ps ahead, as
the builder places them.

3. RTL check
===============================================================================

The check found line A's lost-run registers of both units, one bit of the
line's lost-unit register, two bits of ``expected_load_unit`` and one egress
register differing from the netlist. Equivalence and the gate-level bench
pass on the same netlist, so the difference was not seen at any output.
Line A's run registers were elements of unpacked arrays written from two
generate blocks. At 3c8b30c each line's run is three plain registers in its
own generate scope (see section 4).

4. Die area
===============================================================================

Synthesis gave 48,987 cells against 45,806 at release 1.0, and the
floorplan keeps the specified starting utilization of 54%, so the die grew
to 163.03 x 163.08 um, against the outline of 25,900 um2 that the limits
derive from release 1.0 (about 1% above its measured die). At 3c8b30c the
lost-run logic keeps one register of the lower run end per unit in place of
two distances and their minimum, and the increment of the lost sequence is
shared by the units. Flow synthesis then gives 13,310.6 um2 against
13,451.0 (``syn3``). About 370 um2 less than ``feed_route_9``'s synthesis
is needed for the outline, so the goal is still missed. Taking out the
arbiter's input register of the lost sequence gave no smaller area in the
same trial (13,330.3 um2) and was dropped.

5. feed_route_10
===============================================================================

``feed_route_10`` built the partition from an empty build folder at
3c8b30c, with both tree rules and the reworked lost-run logic (14:28 to
15:31 UTC). ``feed_signoff_12`` is ``signoff run signoff/arb_feed.toml -j
6`` on it, without ``--record``, so its check ``record`` compares with the
figures of release 1.0 and fails on the changed size, as it must.

.. code-block:: text

   PASS  clocks  10 of 10 items passed
   FAIL  ir      drop/VDD: 0.66829 % (at most 0.5), 4.68 mV at
                 clkbuf_leaf_25_g_line[0].u_buffer.clk (87.75, 133.11)
                 drop/VSS: 0.71571 % (at most 0.5), 5.01 mV at the same buffer
   FAIL  rtl     registers: 163 of 9393 registers' next states differ from the RTL:
                 u_arbiter.g_lost[0].g_run[0].run_first[0], ...
   FAIL  goals   die_area_um2: 26314 (at most 25900)
   SIGNOFF FAIL arb_feed (not signed off): 24 passed; failed: rtl, ir, goals, record

The tree rule for stray flops mended the slew: clock-pin slew at TT is
45.8 ps, and the check passes. Setup passes by +13.1 ps and hold by +4.6 ps
(FF). The die shrank to 162.16 x 162.27 um with 48,235 cells in synthesis,
still 414 um2 over the outline.

The drop did not improve. No SRAM took a delay buffer this time, so the
rule of 96aa132 did not act; two line SRAMs arrived at 315.7 and 314.1 ps,
after the flops' mean of 302.8 ps, and the repair inserted 5,816 hold
buffers. The peak now stands at a leaf buffer among twelve BUFx24 buffers
of four gated subtrees within 8 um, with seven hold buffers nearby, so the
clock buffers' own current is the cause there.

The rtl check found the same 163 registers, now named in each line's own
scope, so the unpacked arrays were not the cause. Only line A's run
registers of both units differ, with one bit of line A's lost-unit register
and the two upper bits of ``expected_load_unit``. With two units those
unit bits are always zero, which synthesis may fold into constants; that
suspect is not confirmed.

6. Not done
===============================================================================

* No partition of the repaired RTL fits the die outline, so no partition
  of it can be signed off, and the top is built around the larger
  partition.
* The top was not built on ``feed_route_10``.
* The SRAM clock lead, which the tree stage can only lengthen, is not
  mended: SRAMs stood 6 to 26 ps ahead of the flops' mean in
  ``feed_route_9``, and from 69 ps ahead to 13 ps behind it in
  ``feed_route_10``.
