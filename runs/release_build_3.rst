===============================================================================
Rebuild of the loss-mark RTL: release_build_3
===============================================================================

The run ``release_build_3`` is ``make signoff SIGNOFF_FLAGS=--record`` in a
fresh clone of commit 49450da with an empty build folder, started at 21:56
UTC. It built the partition (``feed_route_12``) and the top on its views
(``top_route_20``), and ran both sign-off runs (``feed_signoff_15``,
``top_signoff_17``), the hand-off set with its read-back, the scan and
four-state checks (``xprop_29``), idle power (``idle_power_8``) and the own
checks (``metrics20``). Its function checks are those of 49450da, and the
later test of 134aff5 ran on its own (record ``lost_marks_1``). The
partition's lock check was not applicable, because the locked limits could
not be read from the clone's place when its run started. The clone could
read them by the time the top's run started.

1. Layout
===============================================================================

==================  ==============  ===============================================
Level               Time (UTC)      Result
==================  ==============  ===============================================
partition           21:56 to 23:20  setup +12.08 ps at SS, hold +7.07 ps at FF
                                    (sign-off), die 25,808 um2, 44,212 cells
top                 23:20 to 01:16  setup +3.92 ps at SS, hold +6.07 ps at FF
                                    (sign-off), die 138,787 um2, 35,044 cells
==================  ==============  ===============================================

The layouts ran beside function checks, a CI rehearsal and test work on
the same machine, which slowed the partition's repair and global route.

2. Partition sign-off
===============================================================================

``feed_signoff_15`` failed two checks:

.. code-block:: text

   FAIL  clocks  slew/func/TT: 75.686 ps (at most 60),
                 g_queue[1].u_queue.stage_desc[3][6]_reg/CLK; 36 of 9330 pins over
   FAIL  rtl     1145 of 9324 registers' next states differ from the RTL:
                 u_arbiter.declare_index[0], u_arbiter.declare_jump, ...
   SIGNOFF FAIL arb_feed (not signed off): 25 passed; failed: rtl, clocks

Clock slew. The 36 pins sit on three leaf nets of small gated trees (queue
1's staging registers and line 0's buffer read registers). The tree builder
had left those leaves spanning up to 73 um from their BUFx24, and the clock
buffer spacing of the repair stage then moved two of the buffers a further
12 and 5.7 um away. The partition of ``feed_route_11`` had 52.25 ps at the
same check with the same flow, so the placement of the new logic decided
it. Commits 490447e and c6ecf57 mend both steps (design review table, row
C40). Run again on this run's placement, the tree stage put 32 sibling leaf
buffers beside 187 far flops, and no leaf net reached beyond 35 um.

Register check. Equivalence with the synthesized netlist and the gate-level
simulation both pass, so the fault lies between the RTL and synthesis as
the rtl check reads them. It lists 64 registers of the RTL and 68 of the
netlist without a partner: the gap timers, ``armed``, ``expired``, the
candidate and hit flags, ``write_fresh``, ``declare_all[1]``,
``gap_declared_unit[0]``, both parsers' ``lost_valid`` and eight netlist
flops without a name. Run alone on the same final database (``signoff
run --only rtl`` with a scratch configuration), the check passes all 7
items in 391 s, and so it does on this run's floorplan, scan and repair
databases (384 to 389 s). In the full run it took 3,742 s. The check
pairs registers by name first and matches the rest by behaviour in a
search whose time is bounded, and with the other checks and layouts on the
machine it most likely reached that bound, after which the unpaired
registers count as different. This is read from the check's behaviour and
timing and was not shown directly.

On this RTL 828 registers could not be paired by name, because both
parsers' ``lost_valid`` flops, which the arbiter now reads directly, were
merged with their twin ``count_overflow`` flops, and synthesis's memory
passes joined pairs of array words into one wide word or pulled registers
into read ports (``write_fresh[0][1]`` for ``write_fresh[1]``, and the
eight numbered flops). Commits b52f468 and 8e7548c map the register arrays
to flops word by word before synthesis, drive ``count_overflow`` from the
``lost_valid`` flop, and take ``declare_index`` and ``gap_declared_unit``
from the registers they copied. On a floorplan database of that RTL the
check pairs all but 150 registers by name and passes in 324 s. The
synthesized area rises from 13,359.66 to 13,397.27 um2, and the die at the
floorplan from 25,808 to 25,887 um2, within the outline of 25,900.

The other 25 checks pass. Drop is 0.417% at VDD, power 55.92 mW with the
workload, and utilization 63.99%.

3. Top sign-off
===============================================================================

``top_signoff_17`` passed 28 checks, the lock, rtl, clocks and drc among
them, and failed ``levels`` alone, on the partition's verdict:

.. code-block:: text

   FAIL  levels  arb_feed: build/signoff/arb_feed/report.json says FAIL
   SIGNOFF FAIL arb_top (not signed off): 28 passed; failed: levels

Setup is +3.92 ps at SS and hold +6.07 ps at FF and +5.35 ps at SS, in
both modes. The clock-pin slew is 38.33 ps at TT, the port registers of
``clk`` arrive within 39.1 ps of their mean at SS (``axil_clk`` 9.7 ps),
drop is 2.048% at VDD and 2.235% at VSS, and power with the workload is
283.69 mW for both levels.

4. Scan, hand-off and four-state checks
===============================================================================

Every chain of both levels flushes (8 chains and 9,330 scan flops in the
partition, 9 chains and 43,845 at the top), and the broken chain and the
broken cell models fail as they must. The hand-off set of both levels
reads back. The four-state check, copied again from the specification and
expecting ``GAP_TIMEOUT``'s reset value of 1,024, passes on the RTL and on
the routed netlists (``xprop_29``):

.. code-block:: text

   xprop: read of feed 0 GAP_TIMEOUT gave 00000400
   xprop: PASS, 20 control outputs known in 165 samples        (RTL)
   xprop: PASS, 20 control outputs known in 165 samples        (netlists)

5. Own checks
===============================================================================

Idle power (``idle_power_8``) is 12.71% of full load at SS (12.520 mW
against 98.500 mW) and 4.83% at TT. ``make metrics`` (``metrics20``)
ended at 02:56 UTC, which ended the run:

.. code-block:: text

   PASS  clk insertion func_SS 576.4 ps (limit 600 ps)
   PASS  clk skew func_SS 93.4 ps (limit 100 ps)
   PASS  axil_clk skew func_SS 17.8 ps (limit 100 ps)
   PASS  axil_clk insertion func_SS 551.5 ps (limit 710 ps)
   PASS  flat setup func SS: WNS 12.1 ps
   MISS  flat hold func SS: WNS -10.8 ps, TNS -209.0 ps, 47 endpoints
   MISS  flat hold func FF: WNS -3.8 ps, TNS -13.5 ps, 11 endpoints
   PASS  static drop, top 2.235% + partition 0.417% = 2.652% (limit 3%)
   PASS  arb_feed SLVT share 9.21%, arb_top 0.00% (limit 28%)

The ``axil_clk`` spread, 101.9 ps at SS in ``metrics19``, is met by the
tree stage's delay buffers on the early branches (row C39). The flat hold
miss at ``u_feed3``'s line inputs (-6.7 ps at FF in ``metrics19``) is
gone with the views written at the top's clock slew (row C38), and flat
hold now misses on another side of the partition: every failing endpoint
is a ``skid_data`` register of egress 2's partition station, fed from
``u_feed2``'s ``egr_tdata`` outputs. The top's sign-off, which times those
paths through the views, finds hold met everywhere (worst +5.35 ps at SS),
so views and flat timing differ by at least 16 ps there. This is the
second layout in which they disagree on a few partition ports by about
that much, and the ECO's margins do not yet cover it. The paths were not
read further.

6. Partition at c6ecf57: release_build_4
===============================================================================

A second ``make signoff`` started at 00:19 UTC on a fresh clone of
c6ecf57, which holds the two tree changes, to learn whether they meet the
slew limit. Its top layout was stopped once the partition's sign-off had
judged its clocks, and the rest of that sign-off run did not finish:

.. code-block:: text

   FAIL  clocks  port_skew/func/SS/clk: 0.052834 ns (at most 0.05),
                 u_arbiter.consumed_word[1][232]_reg/CLK at 0.3267, mean 0.2738;
                 16 of 2578 port registers over
                 slew/func/TT: 66.62 ps (at most 60),
                 g_line[1].u_buffer.write_pointer[7]_reg/CLK; 13 of 9330 pins over

The slew fell from 75.69 ps on 36 pins to 66.62 ps on 13, and 16 port
registers now arrive over 50 ps after the mean. Neither cause was read
before the run was stopped.

7. What was not checked
===============================================================================

* No layout was built at the current commit, with its register names and
  both tree changes. The register check's pass there rests on a floorplan
  database.
* The cause of the register check's failure in the full run is inferred
  from its timing and from its pass when run alone.
* The leaf nets that still break the slew limit at c6ecf57 and the late
  port registers were not read.
