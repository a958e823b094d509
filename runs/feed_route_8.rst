===============================================================================
Partition clock buffers held apart: feed_route_8 and its sign-off
===============================================================================

The run ``feed_route_8`` rebuilt ``arb_feed`` from its repair stage to GDS
and its timing views at commit 114b9a9 (``make feed-views``, 4 threads, 8
for routing, 87 minutes), on the stages before repair of ``feed_route_7``.
Its ECO, final, GDS and view stages were run again at commit e7b3c8c (14
minutes). ``feed_signoff_9`` is ``signoff run signoff/arb_feed.toml -j 6
--record`` on the first database and ``feed_signoff_10`` the same on the
second.

1. Cause
===============================================================================

``feed_signoff_8`` passed every check but ir: 0.50086% of VDD against 0.5%,
at ``clkbuf_leaf_10_g_line[0].u_buffer.clk_regs`` 0.43 um from
``clkbuf_4_5__f__41733_``. An experiment outside the project reran the drop
analysis that ``feed_signoff_8`` had left in its folder on copies of the
routed database with that buffer moved: 0.46% with 1 um between them and
0.42% with 2 um, the worst then elsewhere. These are estimates for choosing
the spacing, not sign-off figures. All
1,368 clock buffers of the tree are BUFx24, and 1,282 pairs of them stood
closer than 2 um within two rows of each other.

2. Change
===============================================================================

The repair stage now keeps each clock buffer 2.5 um in x from the others
within two rows, taking them from left to right and moving each by the
least shift that clears those already taken: along its row by up to 12 um,
or by four or eight rows (an even count keeps the orientation), and never
into an SRAM's halo. The detailed placement that follows legalizes the
cells it lands on. From the repair log::

    repair: 12 delay buffers bypassed, flop mean 301.4 ps
    repair: 930 of 1353 clock buffers moved apart, 8 left closer than 2.5 um
    repair: 16 clock buffers closer than 2.5 um to another after legalization

On a copy of the routed ``feed_route_7`` database the same step, followed
by that drop analysis alone, had given 0.40%.

``feed_signoff_9`` then failed slack only, on hold at FF at three line
inputs (-1.46 ps, ``line_a_tkeep[7]`` to
``g_line[0].u_parser.in_keep[7]_reg``), which the ECO stage had judged met
(+7.5 ps). The ECO read the SDC before extraction, so the register that the
port budgets count from was picked on placement estimates. It now reads the
SDC on the extracted parasitics, and it mends hold under 3 ps by swapping
cells on the path to RVT where setup keeps 30 ps: 6 swaps, no new cell and
no new wire.

3. Stages
===============================================================================

Setup at SS and hold at FF, with the sign-off derates and uncertainty:

=================================  ==========  ==========  ================================
Stage                              Setup WNS   Hold WNS    Other
=================================  ==========  ==========  ================================
repair                             +9.2 ps     +2.9 ps     3,457 hold buffers, 560 fanout
                                                           buffers in 380 nets
global route                       +6.8 ps     +10.2 ps    11 hold buffers
detailed route                     -           -           0 violations
ECO, extracted, SDC read after     +17.6 ps    -0.8 ps     before the swaps
ECO, after 6 threshold swaps       +17.6 ps    +1.3 ps
final, func and shift mode         +17.6 ps    +1.3 ps     extracted
=================================  ==========  ==========  ================================

The slow view gives 205.7 to 304.9 ps from the pin to the registers (min
and max clock tree path of ``arb_feed_slow.lib``), within the 330 ps share
(``feed_route_7``: 203.3 to 320.5 ps).

4. Sign-off
===============================================================================

``feed_signoff_9`` (49 minutes) passed 27 checks and failed slack alone,
as above. It is the first run in which ir and clocks pass together:

=========================  =================  =================  ==========
Item                       feed_signoff_8     feed_signoff_9     Limit
=========================  =================  =================  ==========
VDD drop                   0.50086%           0.41971%           0.5%
VSS drop                   0.45%              0.38586%           0.5%
port skew, SS / TT / FF    34.5 / 34.5 /      29.5 / 21.3 /      50 ps
                           36.1 ps            19.3 ps
clock-pin slew, TT         51.6 ps            57.69 ps           60 ps
setup, SS                  +16.8 ps           +17.6 ps           0
hold, worst corner         +1.3 ps            -1.46 ps           0
power, workload            54.80 mW           54.84 mW
=========================  =================  =================  ==========

The worst drop is now a lone BUFx24,
``clkbuf_2_2_0_g_line[0].u_buffer.clk_regs`` at (108.2, 64.5) um. The
clock-pin slew rose by 6 ps as buffers moved away from their loads, and
stays 2.3 ps under its limit.

``feed_signoff_10`` (51 minutes, ``--record``) on the database after the
ECO's swaps gives SIGNOFF PASS: 28 checks pass and six have nothing to
judge (frozen, antenna, rebuilt, levels, faults, record). Its figures went
to ``runs/signoff.csv``:

* setup +17.6 ps at SS (``g_queue[1].u_queue.head1_unit_onehot[1]_reg`` to
  ``u_arbiter.verdict_behind[0][1]_reg``), hold +0.59 ps at FF
  (``line_a_tkeep[7]`` to ``g_line[0].u_parser.in_keep[7]_reg``);
* VDD 0.41971% and VSS 0.38586%, as in ``feed_signoff_9``;
* port registers within 29.5 ps of the mean at SS, 21.3 ps at TT and
  19.3 ps at FF; clock-pin slew 57.69 ps at TT;
* slew at most 0.25 ns at SS against 0.32 ns, 41,752 cells, 54.84 mW in
  the workload, 334,730 um of wire.

Hold at the line inputs passes by 0.59 ps. Those port registers are
clocked about 50 ps after the register that the budgets count from at FF,
since the leaf buffer ``clkbuf_leaf_43_g_line[0].u_buffer.clk`` drives a
long wire, and the margin is thin.
