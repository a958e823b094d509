===============================================================================
Rebuild with the tree and hold-margin changes: release_build_5 and 6
===============================================================================

Two runs of ``make signoff SIGNOFF_FLAGS=--record``, each in a fresh clone
with an empty build folder:

* ``release_build_5`` at 668dd3b, started at 04:29 UTC and stopped at 05:53
  once the partition's views were written. Its partition's clocks and
  slack were then judged alone (``feed_clocks_1``, 05:53 to 06:02).
* ``release_build_6`` at 72d9b0a, started at 04:55 UTC. 72d9b0a differs
  from 668dd3b only in the top ECO's hold sessions
  (``flow/arb_top/eco.tcl``), so the partition of both runs is the same:
  their databases from the floorplan to the final one and their slow and
  fast views are equal by SHA-256. The GDS files differ; in
  ``release_build_1`` such a difference was their date stamps alone, which
  was not checked again here. Its partition (``feed_route_13``) was built from 04:55 to
  06:15 and signed off from 06:15 to 07:09 (``feed_signoff_16``, SIGNOFF
  PASS). Its top's global-route stage did not end (section 3), and the run
  was stopped at 07:56. No sign-off of the top and no own check ran.

The top was then built on in the same clone at cd195b3, whose only change
is that stage (``top_route_21``, ``make top-gds top-final-picture``, from
07:58). Section 4 gives what it reached.

1. Partition clock tree
===============================================================================

``release_build_4`` (c6ecf57) left 13 clock pins over the slew limit and 16
port registers of ``clk`` late. Both causes were read on its final
database with the sign-off's parasitics:

* Slew. The 13 pins hang on one leaf net of line 0's buffer registers
  (``clknet_leaf_14_g_line[0].u_buffer.clk_regs``), which also clocks
  line 1's buffer pointers and queue 1's pointers. Its BUFx24 drives 36
  flops, the farthest 26.5 um away. The pins read 66.6 ps at TT at flops
  22 to 26 um from the buffer, and 55 to 61 ps at flops 11 to 15 um away
  on the wire towards them. The split at 35 um did not reach them.
* Port registers. ``u_arbiter.consumed_word[1][224..239]`` arrive at
  351.5 ps at SS against a flop mean of 295.9 ps (own probe, sign-off
  parasitics). Their path runs through three delay buffers that the tree
  builder put ahead of a leaf that drives clock gates (``delaybuf_23`` to
  ``25``), then a gate and two buffer levels of the gated tree.

The tree stage (3aebbcc) now splits flops over 20 um from their leaf
buffer onto a sibling buffer for each quadrant that holds such flops, and
bypasses a builder delay buffer whose flops all arrive late, while the
earliest of them stays within 30 ps ahead of the mean without it. On the
placement of ``release_build_4`` (``cts_trial_1``) it put 95 siblings
beside 461 flops (farthest 13.5 um after the split), bypassed two delay
buffers, and the flops' clock spread from 278.4 to 339.5 ps at SS against
278.6 to 351.5 ps before (placement estimates).

On ``release_build_5``'s partition, ``signoff run --only clocks,slack``
(``feed_clocks_1``, 15 minutes) passed both:

.. code-block:: text

   PASS  slack   36 of 36 items passed
   PASS  clocks  10 of 10 items passed
         port_skew/func/SS/clk: 0.040663 ns (at most 0.05),
             u_arbiter.consumed_word[0][18]_reg/CLK at 0.3321, mean 0.2914
         slew/func/TT: 55.118 ps (at most 60), u_egress.group_b[2][15]_reg/CLK

Setup is +7.96 ps at SS and hold +6.56 ps at FF there.

``feed_signoff_16`` (``signoff run -j 4 --record`` in ``release_build_6``,
54 minutes beside the top's layout) judged the same partition:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  clocks       10 of 10 items passed
   PASS  slack        36 of 36 items passed
   PASS  rtl          7 of 7 items passed, 3026 s
   PASS  mutants      2 of 2 items passed, 3225 s
   SIGNOFF PASS arb_feed: 28 passed; not applicable: frozen, antenna, rebuilt,
         levels, faults, record

Its figures: setup +7.96 ps (SS), hold +6.56 ps (FF), +25.2 ps (SS);
clock-pin slew 55.12 ps at TT; port registers of ``clk`` within 40.7 ps of
their mean at SS; drop 0.408% (2.85 mV); 56.14 mW with the workload at
TT; die 25,886.6 um2 (160.87 x 160.92 um); 44,431 cells; 9,320
registers; line and branch coverage 99.89% and 99.37%; mutants 86.7% of 30
and 95% of 20 in control logic. The register check paired every register
within its time bound, beside the top's layout. ``runs/signoff.csv`` holds
these figures for the partition.

2. Flat hold at the partition outputs
===============================================================================

Flat timing of ``release_build_3`` missed hold on ``u_feed2``'s
``egr_tdata`` into egress 2's partition station (``metrics20``: -10.8 ps
at SS, -3.8 ps at FF). Timed on the views, the worst of those paths reads
+5.35 ps at SS. The flat path launches from ``egr_tdata[91]_reg`` at
441.5 ps and is captured at 544.9 ps; on the views the arc from the
partition's clock pin to ``egr_tdata[91]`` is 343.6 ps where the flat
path takes 327.9 ps, 15.7 ps less (own probe on ``top_route_20``). This
agrees with the views' known optimism on output hold (``view_error_2``).

The top ECO's slow hold sessions (72d9b0a) now set 28 ps of hold
uncertainty (the clock's 8 ps and 20 ps more) at the 1,436 top registers
that a partition output reaches. Asked at FF as well (668dd3b), the fast
session found 2,150 endpoints in place of 444 and stopped at -33.1 ps
after 3,165 buffers (``eco_trial_1``), so the margin stays at SS, where the
first slow session repaired 254 endpoints with 254 buffers.

Flat hold across both levels missed in ``metrics19`` (inputs of
``u_feed3``, -6.7 ps at FF), which writing the views at the top's clock
slew mended, and in ``metrics20`` (these outputs). This margin is the third
attempt, and no flat timing has yet been run on a top built with it.

3. Top global route
===============================================================================

The top's global-route stage of ``release_build_6`` repaired slew, setup
and hold on the global routes (1,830 hold buffers, stopped at its limit of
5% of the cells, as in ``release_build_3``, where it placed 1,807), then
legalized and began the incremental route of the changed nets at 06:47.
At 07:56 that call was still in FastRoute's maze routing
(``mazeRouteMSMD`` under ``updateDirtyRoutes``, read by a debugger), and
the run was stopped. The stage's hold before repair read -24.9 ps and
-2,195.7 ps of TNS at FF, against -18.5 ps and -592.5 ps in
``release_build_3``: the new partition views ask more hold of the top.

The same stage with a full second route in place of the incremental one
(``grt_trial_1``, on ``release_build_6``'s tree database) ended its 50
congestion iterations in about eight minutes with an overflow of 206: 109
congested cells, nearly all beside the line ports on the west edge (x 3
to 7 um, y 169 to 209 um), and a few near (70, 165) um. The first route of
that stage had no overflow. Which of the repair's cells crowd those spots
was not read.
Commit cd195b3 routes the repaired top again as a whole and lets it end
congested, for the detailed router to take the rest.

4. Top at cd195b3
===============================================================================

``top_route_21`` continued the top of ``release_build_6`` at cd195b3 with
``make top-gds top-final-picture TOP_FEED_VIEWS=real`` from 07:58; the
partition's stages were unchanged and did not run again.

* Global route with repair, 07:58 to 08:27: the second, whole route ended
  its 50 iterations with an overflow of 206 (GRT-0115), as in
  ``grt_trial_1``. Nets that it left short of a pin had no estimate
  (EST-0026), so the stage's closing figures (setup -1,896.4 ps, hold
  -176.7 ps) say nothing of the layout.
* Detailed route, 08:27 to 09:25: 7,846 violations after the first pass,
  92 after the fourth, then between 67 and 83 through the repair
  iterations, and 83 after the 64th, with every net routed. The stage
  stopped on them and kept its database apart (``5_2_route_failed.odb``),
  as it must, and the top's layout ended there.

The 83 markers (20 end-of-line keep-out, 20 end-of-line spacing, 30
spacing, 13 shorts) are all on M5 and all at y = 208.016 to 208.017 um,
from x = 24 to 229 um, about 10.7 um apart: 0.15 um below the south edge
of the north partitions, which now stand at y = 208.17 um (the partition
is 160.87 x 160.92 um, against 160.65 x 160.65 um in ``top_route_20``,
which routed clean). None is at the west edge, so the detailed router did
clear the global route's overflow there. Every marker pairs VSS with a
signal net that runs to a north partition's pins: egress station data (24),
gap events (10), line feed data and keeps, timestamps and configuration
data. The VSS shapes there are the top's grid: an M6 stripe from y =
207.729 to 208.017 um along the channel, and M5 stripes of the channel
(x = 24.00, 29.40, 34.80 um and on, 0.12 um wide) that end at y = 208.017
um, 0.153 um short of the north partitions, beside the signal wires that
climb to the partitions' pins (own probe on ``5_2_route_failed.odb``).

Where the hold buffers stand. The top holds 10,770 hold buffers after the
global-route stage, 8,178 of them from the tree stage's repair. 1,852 stand
within 10 um of the west edge between y 165 and 206 um, in chains that end
at line stations 0 and 2 (97 line-input registers); ``top_route_20`` had
1,598 there after the same stage (7,660 and 9,467 in all). The overflow sits
on those chains. Why those line inputs need chains of about twenty hold
buffers was not read: the capture clock of line stations 0 and 2 against
the input budget's reference at the mean clock arrival is the first thing
to read.

5. What was not run
===============================================================================

* The top was not built to the end at the current commit, so neither the
  top's sign-off, the hand-off set, the scan and four-state checks, idle
  power nor the own checks across both levels ran on the new partition.
* The partition-output hold margin of 72d9b0a ran only in the trial of
  ``eco_trial_1``, on the routed top of ``release_build_3``; its effect on
  flat timing is not known.
* No ``make signoff`` from a clean checkout has passed at the current
  commit.
