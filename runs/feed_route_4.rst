===============================================================================
Partition clock tree designed for its budget, chains stitched by leaf
===============================================================================

The run ``feed_route_4`` took ``arb_feed`` from synthesis to GDS and its
timing views at commit b4e15e2. It replaced the tree builder's default tree,
whose insertion of about 422 ps from the partition pin exceeded the
partition's share of 330 ps (design plan, 'Insertion delay'), and stitched
the scan chains after the tree instead of after global placement. Stages
ran with 4 threads and routing with 8.

1. Tree trials
===============================================================================

Each trial built the tree alone on the same detailed placement and was
judged by the latest flop clock arrival at SS, late, with clock wires
estimated on M5. The arrival includes about 40 ps of the pin's driving cell
(BUFx4), which the top's trunk replaces.

=======  ==========================================================  ============
Trial    Change against the one before                               Latest (ps)
=======  ==========================================================  ============
base     flow settings: BUFx8/x12 LVT, clusters of 24 within 40 um   497.6
v1       root gate moved beside the pin, BUFx12 to x24 LVT,          544.0
         clusters of 16 within 25 um
v2       v1 in SLVT                                                  468.5
v3       inner gates ICGx2 LVT, root gate ICGx5, clusters of 20      462.7
         within 30 um, no level balancing
v5       v3 in SLVT                                                  409.9
v6       buffers before the root gate removed after the build        359.7
v8       v6 with clusters of 40 within 25 um, BUFx24 leaf buffers    355.4
=======  ==========================================================  ============

Three causes stood out in the traces. The builder moves the root gate to the
middle of its sinks and buffers the port net up to it, so two buffer delays
came before the gate (v1 lost 46 ps when the gate was first moved to the
pin, because the builder put it back and added the buffers). The inferred
gates are ICGx1 in RVT, whose slow edge cost each gated branch some 30 ps.
And the builder treats clock gates as macro sinks, builds their tree apart
from the registers' tree, and then pads the registers' branch with delay
buffers to the gated branches' latency.

The stage now sizes the gates (ICGx5 at the root, ICGx2 inside, both SLVT),
builds the v8 tree, puts the root gate back beside the pin and removes the
buffers ahead of it, bypasses the delay chain of the four registers that
open the gate (14 buffers in series, of which 3 were bypassed), hangs the
SRAMs 30 to 45 ps ahead of the flops' mean, and gives 11 early leaves one
delay buffer each. The tree report of the stage::

    flops 8749  earliest 269.6 ps  latest 353.3 ps  (slow, late)
    level 0  ICGx5_ASAP7_75t_SL            52.3 ps  + 52.3 ps  slew  44.5 ps  fanout   2
    level 1  BUFx24_ASAP7_75t_SL           97.4 ps  + 45.0 ps  slew  15.3 ps  fanout   1  delaybuf_42
    ...      (four more delay buffers of 22 ps on the registers' branch)
    level 8  BUFx24_ASAP7_75t_SL          270.4 ps  + 36.1 ps  slew  28.5 ps  fanout   9
    level 9  BUFx24_ASAP7_75t_SL          351.1 ps  + 80.8 ps  slew  31.5 ps  fanout  40
    clock cells  BUFx24 SLVT 1,365, BUFx4 16, ICGx2 SLVT 175, ICGx5 SLVT 1

The routed partition's slow view gives 204.4 ps to 312.5 ps from the pin to
its registers (min and max clock tree path of ``arb_feed_slow.lib``), within
the 330 ps share. The spread that remains comes from the registers' branch:
its five delay buffers match the gated branches, and its last stage drives
40 flops with 80.8 ps at SS, so these flops are the latest. Smaller leaf
clusters on that branch, with one delay buffer fewer, would narrow the
spread, and were not tried in this run.

2. Chains by clock leaf
===============================================================================

The chains are now stitched on the tree's database: flops are grouped by
their clock leaf net (955 leaves), leaves are cut into eight strips at leaf
boundaries and ordered west to east in bands, and each leaf's flops are
taken nearest first. The chains are 1,089 to 1,099 flops long, and only the
links from one leaf to the next see leaf skew.

Hold buffers, counted by name in the final database and classified by the
pins that their chains end on:

=============================  ==================  ==================
Cause                          ``feed_route_3``    ``feed_route_4``
=============================  ==================  ==================
scan inputs (shift mode)       most of 13,528      983 (164 more with logic)
flop data through logic        not counted         2,776
flop data, direct              not counted         568
SRAM inputs                    not counted         452
all                            13,528              4,944
cells in the partition         59,400              50,786
=============================  ==================  ==================

The earlier run's database was lost with its machine, so its split by cause
was not measured. The remaining functional hold buffers follow the clock
spread above (the port registers arrive up to 62 ps apart at FF, for
example the timestamp registers on the late registers' branch), and the
goal of well under 3,000 is not met.

3. Timing after routing
===============================================================================

The figures below are at SS for setup and FF for hold, with the sign-off
derates and uncertainty.

=================================  ==========  ==========  ================================
Stage                              Setup WNS   Hold WNS    Other
=================================  ==========  ==========  ================================
scan stitch, propagated clock      -24.2 ps    not timed   before repair
tree repair                        +11.0 ps    -48.0 ps    2,495 hold buffers
global route                       +7.8 ps     +10.4 ps    1,411 hold buffers
detailed route, extracted          +23.5 ps    +4.6 ps     0 violations
ECO                                +23.5 ps    +4.6 ps     timing met, no change
final, func mode                   +23.5 ps    +4.6 ps     extracted
final, shift mode                  +9023.5 ps  +4.6 ps     10 ns shift clock
=================================  ==========  ==========  ================================

4. Sign-off and the rebuild from global route
===============================================================================

The whole sign-off run ``feed_signoff_5`` (``signoff run --record -j 4``,
73 minutes) on this database passed 25 checks. The clock-pin slew that had
kept ``clocks`` open since ``feed_signoff_3`` now passes, and ``clocks``
failed only on the pending row that it no longer needed. Two checks failed::

    fail slew/func/FF: 32 pins over; worst _54164_/A 0.3491 ns (at most 0.32)
    fail rules/Corner_Spacing/M4: 1 in routing/violations.txt: _03892_ and net13754

The slew pins hang on one net of 119 loads, driven by a BUFx24 that
placement inserted. The flow's own extraction put its far pin at 0.316 ns,
so sign-off's extraction reads about 10% more, and the global route stage
now repairs slew with a margin of 20% instead of 10%. The partition was
built again from global route as ``feed_route_5`` (commit 01bbdad): 1,490
hold buffers at global route, 0 violations after detailed routing, setup
+17.1 ps and hold +5.3 ps after routing, 50,786 cells with 4,943 hold
buffers, and 204.2 ps to 310.4 ps from the pin to the registers in the slow
view.

5. Fanout bound before routing (feed_route_6)
===============================================================================

``feed_signoff_6`` on ``feed_route_5`` failed electrical alone: 26 pins at
FF on the same net, worst ``_54164_/A`` at 0.3407 ns against 0.32 ns. Timed
on the routed database with the final SPEF at FF, the net's driver, a BUFx24
that placement's buffering inserted, has an output slew of 19 ps, while its
118 loads (OA211, NAND2, AO21 and NOR2 inputs) in a box of 6 x 18 um see
0.337 ns after 112 ps of wire delay on 12.4 fF of wire. The router joins so
many pins in so small an area in chains on M1 and M2, and global route's
estimates do not show the resistance, so a larger slew margin could not
find it. 380 signal nets had more than 32 loads at the repair stage.

The repair stage now sets a fanout bound of 32 before its first
``repair_design`` (commit 94d74a2), and the partition was built again from
that stage as ``feed_route_6``: 557 buffers in 380 nets, 3,520 hold buffers
at the repair stage and 1,099 at global route, setup +5.6 ps and hold
+10.1 ps at global route, 0 violations after detailed routing, and after
routing setup +17.2 ps and hold +3.0 ps (extracted, both modes), with the
ECO making no change. The partition has 51,771 cells, 5,113 of them hold
buffers, and 202.9 ps to 313.5 ps from the pin to the registers in the slow
view. The rebuild from the repair stage took 67 minutes.
