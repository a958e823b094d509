===============================================================================
Release run: release_build_2
===============================================================================

The run ``release_build_2`` is ``make signoff SIGNOFF_FLAGS=--release`` in
the clone of ``release_build_1``, brought forward to commit 9c3c2f2, with
its build folder as that run left it. Every layout stage's stamp compares
the content of its inputs, and no layout input changed between 5bee046 and
9c3c2f2, so ``make`` reported every stage of both levels as unchanged and
the databases judged are the ones that ``release_build_1`` rebuilt from an
empty build folder, bit for bit equal to those of ``feed_route_8`` and
``top_route_16``. The sources that did change since 5bee046 are the
testbench (two new checks), the four-state simulation script, the
sign-off script's order of steps, and documents and records. Every
sign-off and own check ran again on them.

1. First attempt
===============================================================================

The first start, with ``SIGNOFF_FLAGS="--release --record"``, stopped at
once: ``signoff`` refuses the two flags together ("CI and releases compare
figures with the record; write it in a run of your own"). The record of
``runs/signoff.csv`` already holds the figures of ``feed_signoff_10`` and
``top_signoff_12``, which ``release_build_1`` repeated, so the release run
takes ``--release`` alone and compares with that record.

The second start, at 21:33:58 UTC with commit 13e26f1, gave SIGNOFF PASS
for the partition with the release bars (29 checks) at 22:33:36. The
top's run had started 15 seconds after the partition's, because with both
layouts already built nothing stood between them, and it failed two
checks on an otherwise passing top:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail arb_feed: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       25 of 26 items passed, 0 s
           fail power_mw: 59.758, recorded as 279.12 (within 5.58)
   SIGNOFF FAIL arb_top (not signed off): 28 passed; failed: levels, record;
   not applicable: frozen, antenna, rebuilt, faults

The top's check ``levels`` had found no finished verdict of the partition,
although the partition's run ended two minutes before that check, so the
top takes the partition's verdict when its run starts; without it the top
counts no power for the four partitions (59.758 mW is the top's own share;
with four times the partition's 54.839 mW it is the recorded 279.12 mW).
In ``release_build_1`` the top's layout took two hours and the partition's
run ended long before the top's began. ``make signoff`` now starts the
top's sign-off run once the partition's has ended (9c3c2f2), and the run
was started again from the beginning.

2. Sign-off with the release bars
===============================================================================

The third start was at 22:36:51 UTC with commit 9c3c2f2. The partition's
run (``signoff run signoff/arb_feed.toml -j 4 --release``) took 56
minutes; the hand-off set with its read-back, the scan checks and idle
power went beside it. The top's run (``-j 8 --release``) began when the
partition's ended, at 23:32:51, and took 46 minutes.

.. code-block:: text

   SIGNOFF PASS arb_feed: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS arb_top: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults

Both reports say ``"release": true`` and list no check as not run. The lock
check passed at both levels, and the record check passed at both (24 and
26 items). Of the partition's 110 figures, 107 equal those of
``feed_signoff_10``, and of the top's 118 figures, 115 equal those of
``top_signoff_12``. The ones that differ come from the testbench's two new
checks (f310d4c, 7033bd4) and from the simulator's run time:

==================================  ===============  ===============
Figure                              before           release_build_2
==================================  ===============  ===============
arb_feed bench_max_cycles           61,798           69,866
arb_feed control_mutants_percent    85.0             90.0
arb_feed rtl_simulation_s           10.8             7.8
arb_top bench_max_cycles            61,798           69,866
arb_top mutants_percent             86.7             90.0
arb_top rtl_simulation_s            10.2             9.7
==================================  ===============  ===============

The timing figures are therefore those of the README: partition setup
+17.6 ps at SS and hold +0.59 ps at FF, top setup +11.8 ps at SS and hold
+17.7 ps at SS and +3.7 ps at FF in both modes, partition drop 0.420%, top
drop 2.118%, power 54.839 mW for the partition and 279.12 mW for both
levels with the workload.

3. Hand-off, scan and four-state simulation
===============================================================================

``make handoff handoff-check`` wrote the hand-off set of both levels and
read every view back (12 read-backs passed, 8 minutes). ``make
scan-checks`` took 12 minutes:

.. code-block:: text

   scan_flush: PASS, 8 chains          (arb_feed, 8,749 scan flops)
   scan_flush: PASS, 9 chains          (arb_top, 41,518 scan flops)
   scan_flush: FAIL, 1 of 8 chains     (chain 3 broken on purpose)
   cell_check: FAIL, 8192 of 107973 checks differ   (broken cell models)
   xprop: PASS, 20 control outputs known in 165 samples   (RTL)
   xprop: PASS, 20 control outputs known in 165 samples   (netlists)
   xprop: FAIL, 17 findings            (no reset, on purpose)

The four-state simulation of the RTL, which stopped at its build in
``release_build_1``, passes on the script of 2f54dae.

4. Idle power
===============================================================================

Idle power ran beside the partition's sign-off run, from a run of the
top's testbench alone (idle window 3,446 to 23,446 ns), and took 51
minutes. Its figures equal those of ``idle_power_6`` and
``release_build_1``: 12.23% of full load at SS (11.520 mW against 94.200
mW) and 4.77% at TT (4.840 mW against 101.500 mW), with 98.55% of driver
pins annotated.

5. Own checks
===============================================================================

Once the top's report stood, ``make metrics
METRICS_SKIP=metrics-idle-power`` ran the other own checks on the same
databases in 13 minutes. Every figure equals the README's, which came from
``metrics17``:

==================================  ==========================================
Check                               Result
==================================  ==========================================
flat setup, SS, func and shift      +17.6 ps and +825.0 ps
flat hold, SS and FF, both modes    +4.9 ps and +3.7 ps
clock insertion, SS                 568.7 ps (clk), 577.4 ps (axil_clk)
clock spread, SS and FF             clk 92.1 and 68.0 ps, axil_clk 95.9 and
                                    54.8 ps
clock-gated flops                   99.95% (partition), 93.16% (top)
SLVT share                          7.90% (partition), 0.00% (top)
IR drop, both levels                2.118% + 0.420% = 2.538%
partition utilization               54.01% at the start, 61.27% as built
latency                             12 cycles
==================================  ==========================================

The run ended at 00:31:23 UTC, 1 h 54 min 32 s after its start, with every
step passing:

.. code-block:: text

   metrics: worst status 0, rows for signoff/pending in build/metrics/pending.txt
   every step ran; verdicts are in build/signoff/*/report.json and build/metrics
   real    114m31.909s

6. Flat timing excerpts
===============================================================================

Flat timing (``make metrics-flat-timing``) links the top's final netlist
with the partition's, reads the top's SPEF
(``build/arb_top/final/arb_top.spef``) and the partition's
(``build/arb_feed/final/arb_feed.spef``) once for each copy with
``read_spef -path u_feed0`` to ``u_feed3``, and times each mode at SS and
FF with the kit's libraries and the top's SDC of that mode. No driver with
loads lacks parasitics in any session. The worst paths and the counts of
failing endpoints, from the logs of this run:

.. code-block:: text

   worst setup path func_SS: u_feed1/g_queue[1].u_queue.head1_unit_onehot[1]_reg/QN -> u_feed1/u_arbiter.verdict_behind[0][1]_reg/D
   PASS  flat setup func SS: WNS 17.6 ps, TNS 0.0 ps, 0 endpoints (limit 0)
   worst hold path func_FF: g_egress[3].u_spine_station.out_data[27]_reg/QN -> g_egress[3].u_stage_fifo.u_memory.u_macro/wd_in[27]
   PASS  flat hold func FF: WNS 3.7 ps, TNS 0.0 ps, 0 endpoints (limit 0)
   worst setup path shift_SS: axil_rst_n -> u_clock_reset.u_axil_sync.stage1_reg/D
   PASS  flat setup shift SS: WNS 825.0 ps, TNS 0.0 ps, 0 endpoints (limit 0)
   worst hold path shift_FF: g_egress[3].u_spine_station.out_data[27]_reg/QN -> g_egress[3].u_stage_fifo.u_memory.u_macro/wd_in[27]
   PASS  flat hold shift FF: WNS 3.7 ps, TNS 0.0 ps, 0 endpoints (limit 0)

The setup path at SS runs inside one partition copy, from a queue's head
register to the arbiter's verdict, and its four copies lie within 0.01 ps
of each other (17.56 to 17.57 ps). The hold path at FF is the one that
sign-off reports at the top: a spine station's output register into the
staging FIFO's SRAM, whose typical-only view carries a 50 ps hold time.
The next hold endpoints at FF are the partition station's skid registers
of egress 3 (+4.4 to +5.1 ps), fed from the partition's outputs.

Each flat timing log holds 5,788 warnings that name ``NULL`` (2,894 pairs
of "object 'NULL' not found" and "net 'NULL' not found"). A separate
session on the same netlists and parasitics showed where they come from:
2,894 of the drivers that the annotation report lists have no net, the
clock tree's dummy loads among them (``clkload0/Y``), and the check's
search for loads on their net warns. Those drivers are counted as
unloaded, which is what they are, so the figures stand; the warnings are
not silenced.

7. Not done in this run
===============================================================================

The layout was not rebuilt in this run: ``release_build_1`` rebuilt it
from an empty build folder at 5bee046, and no layout input has changed
since. ``runs/signoff.csv`` was not written again, since its figures were
met (record check passed at both levels).
