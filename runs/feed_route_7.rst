===============================================================================
Partition tree without surplus delay buffers: feed_route_7 and feed_signoff_8
===============================================================================

The run ``feed_route_7`` built ``arb_feed`` from synthesis to GDS and its
timing views at commit b566fac, on a new machine with an empty build
folder (``make feed-views``, 4 threads, 8 for routing): 128 minutes from
synthesis to the views. ``feed_signoff_8`` is ``signoff run
signoff/arb_feed.toml -j 6`` on its database.

1. Cause
===============================================================================

``feed_signoff_7`` failed two checks by a hair: the port registers' clock
arrival (50.87 ps from the mean at SS against 50 ps, at ``gap_timeout[21]``)
and the static VDD drop (0.539% against 0.5%, worst at the delay buffer
``delaybuf_40_clk``). The probes ``scripts/probe/feed_chains.tcl`` and
``scripts/probe/feed_port_registers.tcl`` read the tree of this run after
the scan stitch, with clock wires estimated on M5 (flop clock pins at SS,
late):

* all 8,749 flops: mean 308.1 ps, 269.6 to 353.3 ps;
* the ungated registers' branch, behind a chain of five delay buffers of
  22 ps each: 864 flops at a mean of 327.4 ps, its far leaves at 352 ps,
  where the port registers ``gap_timeout[*]`` sit;
* the branch behind ``delaybuf_40_clk``, a lone BUFx24 beside two other
  BUFx24 of the tree (the drop's worst spot): 1,174 flops at a mean of
  321.8 ps;
* the port registers (those that an input port reaches or that reach an
  output port, 2,618 with the scan inputs left aside): at most 45.2 ps
  from the mean.

The tree builder pads every branch to the latest gated branch, and these
branches came out later than the mean that the port budgets count from.

2. Change
===============================================================================

The repair stage now removes the first buffer of a delay chain while the
flops below it arrive more than 12 ps after the mean of all flops, the
largest such branch first, in up to 12 rounds; chains in front of an SRAM
keep their buffers, which set the SRAMs' lead on the flops. Twelve buffers
were bypassed (``repair.log``)::

    repair: delay buffer delaybuf_40_clk bypassed, 1174 flops at 321.8 ps against a mean of 308.1 ps
    repair: delay buffer delaybuf_42_clk bypassed, 864 flops at 327.4 ps against a mean of 305.7 ps
    ...
    repair: delay buffer delaybuf_8_clk bypassed, 25 flops at 325.3 ps against a mean of 301.5 ps
    repair: 12 delay buffers bypassed, flop mean 301.4 ps

Each bypass puts its chain's load on the net before it, which slows that
net's other branches a little, so later rounds took branches that had been
just inside the bound. After the repair stage the port register probe read a flop
mean of 300.6 ps, 267.0 to 339.6 ps, and the port registers at most
33.0 ps from the mean (``u_arbiter.consumed_word[1][146]_reg``), against
45.2 ps before. The repair stage then inserted 3,454 hold buffers, against
5,113 in ``feed_route_6``.

3. Stages
===============================================================================

Setup at SS and hold at FF, with the sign-off derates and uncertainty:

=================================  ==========  ==========  ================================
Stage                              Setup WNS   Hold WNS    Other
=================================  ==========  ==========  ================================
repair                             +11.0 ps    +5.2 ps     3,454 hold buffers, 557 fanout
                                                           buffers in 380 nets
global route                       +5.4 ps     +10.1 ps    8 hold buffers
detailed route                     -           -           0 violations
ECO, extracted                     +16.8 ps    +5.4 ps     timing met, no change
final, func mode                   +16.8 ps    +2.5 ps     extracted
final, shift mode                  +9016.8 ps  +2.5 ps     10 ns shift clock
=================================  ==========  ==========  ================================

The slow view gives 203.3 to 320.5 ps from the pin to the registers (min
and max clock tree path of ``arb_feed_slow.lib``), within the 330 ps share;
``feed_route_6`` gave 202.9 to 313.5 ps.

4. Sign-off
===============================================================================

``feed_signoff_8`` (``signoff run signoff/arb_feed.toml -j 6``, 46
minutes) passed 27 checks, slack, electrical, routing, drc, lvs, equiv,
rtl, bench, coverage, mutants and record among them. Its verdict is
SIGNOFF FAIL on two checks:

* clocks: every measured item passes, and the check failed only on the
  pending row that it no longer needs, which is removed. The port
  registers now arrive within 34.5 ps of the mean at SS
  (``gap_timeout[13]_reg`` at 304.6 ps against a mean of 270.1 ps), 34.5 ps
  at TT and 36.1 ps at FF, against 50 ps (``feed_signoff_7``: 50.87 ps at
  SS). Clock-pin slew 51.6 ps at TT against 60 ps; clock skew 75.3 ps.
* ir, open on its pending row: VDD 0.50086% (3.51 mV) against 0.5%, VSS
  0.45% (3.15 mV). The delay buffer that was the worst spot is bypassed;
  the worst is now ``clkbuf_leaf_10_g_line[0].u_buffer.clk_regs`` at
  (97.6, 71.6) um, 0.43 um from ``clkbuf_4_5__f__41733_``, another BUFx24
  of the tree, and the next lowest cells of the drop map are likewise
  pairs of BUFx24 clock buffers side by side (``clkbuf_4_8_0`` and
  ``clkbuf_4_9_0`` of one gate's subtree at (135.0, 6.2) um, four of
  another at (27, 55) um). The fix left is to hold these buffers a few
  microns apart in the repair stage.

Setup +16.8 ps and hold +1.3 ps at the worst corners, 54.80 mW in the
workload, 331,690 um of wire. The record check passed with every figure
within 2% of ``signoff.csv``.

5. The top on these sources: top_route_12, stopped in detailed routing
===============================================================================

``top_route_12`` built the top at commit b566fac on the views of
``feed_route_7`` with ``make top-gds``, from synthesis, and was stopped in
detailed routing, after its global route stage, for lack of time;
no routed top and no
sign-off of the top stands on these sources. Commit b566fac also gives the
host merge's output data register a clock gate of its own whose enable
leaves out ``host_tready`` (design plan, 'RTL freeze'); the top's bench,
coverage and mutant draws passed on it (``signoff run --only
lock,design,bench,coverage,mutants``, 1,481 s for the mutants), and so did
the early sign-off of its synthesized netlist.

Synthesis now keeps the 518 host output flops out of its clock gating, and
the netlist has the one explicit gate on the 512 data flops. The flow's
figures, setup at SS and hold at FF:

===========================  ==========  ==========  ================================
Stage                        Setup WNS   Hold WNS    Other
===========================  ==========  ==========  ================================
placement                    +11.1 ps    -9.6 ps     ideal clocks
tree, after repair           +1.5 ps     -43.8 ps    7 hold buffers; clk insertion
                                                     619.1 ps, skew 122.5 ps across
                                                     both levels (estimates)
global route, before repair  -55.8 ps    -34.4 ps    worst setup skid_valid to a
                                                     staging FIFO's register
global route, after repair   -54.7 ps    -25.1 ps    TNS -149.3 ps; worst setup
                                                     control_reset_reg to
                                                     cfg_req[1]_reg; 33,257 cells
===========================  ==========  ==========  ================================

The host merge's gate no longer limits setup (-79.1 ps at the same stage of
``top_route_10``). Hold is the new miss: ``host_tready`` now reaches the
select of all 512 data flops through its buffer tree, those flops are
clocked about 45 ps after the mean clock that the input's minimum delay of
0 counts from, and the tree stage's hold repair stopped with "unable to
repair all hold checks within margin" at ``host_tdata[181]_reg/D``, since
the same pins carry the input's setup, with a maximum delay of 550 ps. The
fix left is in the RTL: a held beat kept in a second register and chosen by
a flop, so that ``host_tready`` loads a few control flops only.
