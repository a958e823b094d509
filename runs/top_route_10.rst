===============================================================================
Top on the balanced tree: top_route_10 and top_signoff_6
===============================================================================

The run ``top_route_10`` built the top from its floorplan at commit 5d6a14b,
on the views of ``feed_route_6`` (commit 94d74a2), with ``make top-gds
top-final-picture``: 87 minutes on 4 threads, 12 for detailed routing.
``top_signoff_6`` is ``signoff run signoff/arb_top.toml --record -j 12`` on
its database.

1. Stages
===============================================================================

The flow's own figures, setup at SS and hold at FF (placement and global
route estimates up to the ECO, extracted after it):

===========================  ==========  ==========  =============================
Stage                        Setup WNS   Hold WNS    Other
===========================  ==========  ==========  =============================
placement                    +4.8 ps     -9.6 ps     20,065 cells
tree, after repair           -79.1 ps    +4.3 ps     2,182 hold buffers
global route, before repair  -129.1 ps   -4.6 ps
global route, after repair   -75.4 ps    -3.3 ps     29,889 cells
ECO, routed and extracted    -74.4 ps    -9.7 ps     0 routing violations
final                        -74.4 ps    -           30,840 cells, 18.35% of the
                                                     top's own area
===========================  ==========  ==========  =============================

Hold repair at global route ended on its own this time (2,964 endpoints
found). The ECO's setup session read -55.5 ps before repair, its hold
session at FF added 716 buffers, and its slew session resized or added 231
cells; the whole top was then routed again with no violation.

2. Clock tree
===============================================================================

The flow's clock report at SS (``final.clock.rpt``, partition registers
as their clock pin's arrival plus the view's latency)::

    group                               count     mean      low     high
    top flops on clk                     6384    612.3    560.1    649.5
    top flops on axil_clk                  92    622.0    566.4    678.1
    SRAM clock pins                         5        -    557.4    585.6
    partition clock pins                    4        -    324.2    325.2
    partition view latency                  -        -    202.9    313.5
    partition registers                     4        -    527.0    638.7

At the tree stage the same groups read 513.8 to 584.4 ps for the top flops
and 271.4 ps at the partition pins (placement estimates with clock wires on
M5). Extracted, every arrival is about 60 ps later. The largest single
stage is the root buffer, a BUFx16f at the channel's foot that drives the
wire up to the spine: 157.7 ps at SS in sign-off against about 87 ps
estimated. The insertion goal of 590 ps was set on the estimates, so the
routed top misses 600 ps.

3. Sign-off
===============================================================================

``top_signoff_6`` passed 23 checks, among them clocks, routing, drc, lvs,
ir (2.123%), power (279.75 mW), gatesim, bench and goals. Equiv and rtl
passed every item, and failed only because their pending rows were no
longer needed: with the chains through the partitions first, the
partitions' scan inputs keep their RTL drivers. Crossings failed on the
eight scan inputs, which now reach the partition's pin with no clock in the
functional mode; they are listed as a scan crossing of that mode, and
``signoff run --only crossings`` then passed (5 of 5 items). Open:

* slack: setup -51.1 ps at SS on 14 endpoints, all host_tready to the host
  merge's output clock gate (record ``top_trial_10``); hold -22.5 ps at SS,
  -14.0 ps at TT, -10.0 ps at FF in func mode (146, 111, 51 endpoints,
  worst a line input to its first register), -39.2 ps at SS in shift mode,
  output hold -5.9 ps at FF on four axil_rdata ports. The ECO repairs hold
  at FF alone.
* electrical: 132 slew pins at SS, worst 0.514 ns.
* levels: the partition's run ``feed_signoff_7`` fails.

The worst setup path, at SS (excerpt of ``timing/func/SS/setup.rpt``)::

    Startpoint: host_tready (input port clocked by clk)
    Endpoint: _26770_ (rising clock gating-check end-point clocked by clk)
    Path Group: clk
    Path Type: max
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    2.5932    0.0198    0.0058    0.0058 ^ clk (in)
         2   44.0896    0.0132    0.0282    0.0340 ^ clk_pin_buffer/Y (BUFx24_ASAP7_75t_L)
         2   15.5735    0.0316    0.1577    0.1917 ^ clk_root_buffer/Y (BUFx16f_ASAP7_75t_L)
         2   28.4447    0.0305    0.0518    0.2435 ^ clkbuf_0_clk_root/Y (BUFx24_ASAP7_75t_L)
         2   14.7813    0.0163    0.0455    0.2890 ^ clkbuf_1_1_0_clk_root/Y (BUFx24_ASAP7_75t_L)
        14   53.3704    0.0390    0.0501    0.3390 ^ clkbuf_2_2_0_clk_root/Y (BUFx24_ASAP7_75t_L)
         1    0.6320    0.0166    0.0846    0.4236 ^ clk_delay_1322193/Y (BUFx4_ASAP7_75t_L)
         1    2.2765    0.0155    0.0301    0.4537 ^ clk_delay_1332194/Y (BUFx4_ASAP7_75t_L)
         4   10.4328    0.0160    0.0285    0.4822 ^ clkbuf_leaf_34_clk_root/Y (BUFx24_ASAP7_75t_L)
         1    2.9399    0.0481    0.0411    0.5233 ^ _26777_/GCLK (ICGx1_ASAP7_75t_R)
        16   47.0219    0.0428    0.0456    0.5689 ^ clkbuf_0__14436_/Y (BUFx24_ASAP7_75t_L)
        10    8.3252    0.0160    0.0421    0.6110 ^ clkbuf_4_14__f__14436_/Y (BUFx24_ASAP7_75t_L)
                        0.0160    0.0002    0.6112 ^ g_egress[2].u_spine_station.out_data[22]_reg/CLK (S
                                  0.5500    1.1612 ^ input external delay
         1    1.5277    0.0161    0.0034    1.1646 ^ host_tready (in)
         1    2.5870    0.0107    0.0199    1.1845 ^ input71/Y (BUFx6f_ASAP7_75t_L)
         2    1.4377    0.0237    0.0110    1.1954 v _14648_/Y (NOR2x2_ASAP7_75t_L)
         2    3.2799    0.0230    0.0390    1.2344 v _14649_/Y (AO21x2_ASAP7_75t_L)
         2   15.8978    0.0122    0.0282    1.2626 v load_slew1215/Y (BUFx16f_ASAP7_75t_L)
         2    9.7219    0.0285    0.0430    1.3056 ^ _14650_/Y (INVx13_ASAP7_75t_L)
                        0.0506    0.0140    1.3196 ^ _26770_/ENA (ICGx1_ASAP7_75t_R)
                                            1.3196   data arrival time
                                  1.0000    1.0000   clock clk (rise edge)
                                  0.0000    1.0000   clock source latency
         1    2.0253    0.0178    0.0041    1.0041 ^ clk (in)
         2   43.3422    0.0132    0.0249    1.0291 ^ clk_pin_buffer/Y (BUFx24_ASAP7_75t_L)
         2   14.8897    0.0307    0.1405    1.1696 ^ clk_root_buffer/Y (BUFx16f_ASAP7_75t_L)
         2   27.7405    0.0298    0.0457    1.2153 ^ clkbuf_0_clk_root/Y (BUFx24_ASAP7_75t_L)
         2   13.6456    0.0161    0.0405    1.2558 ^ clkbuf_1_1_0_clk_root/Y (BUFx24_ASAP7_75t_L)
        14   50.5983    0.0375    0.0435    1.2993 ^ clkbuf_2_2_0_clk_root/Y (BUFx24_ASAP7_75t_L)
         4    5.5738    0.0177    0.0685    1.3677 ^ clkbuf_leaf_25_clk_root/Y (BUFx24_ASAP7_75t_L)
                        0.0177    0.0003    1.3681 ^ _26770_/CLK (ICGx1_ASAP7_75t_R)

The worst hold path in func mode, at SS (excerpt of
``timing/func/SS/hold.rpt``; the capture clock)::

                                  0.0000    0.0000   clock source latency
         1    2.5932    0.0198    0.0058    0.0058 ^ clk (in)
         2   44.0896    0.0132    0.0282    0.0340 ^ clk_pin_buffer/Y (BUFx24_ASAP7_75t_L)
         2   15.5735    0.0316    0.1577    0.1917 ^ clk_root_buffer/Y (BUFx16f_ASAP7_75t_L)
         2   28.4447    0.0305    0.0518    0.2435 ^ clkbuf_0_clk_root/Y (BUFx24_ASAP7_75t_L)
         1    0.6398    0.0122    0.0429    0.2864 ^ clk_delay_2472308/Y (BUFx4_ASAP7_75t_L)
         1    0.5552    0.0111    0.0258    0.3122 ^ clk_delay_2482309/Y (BUFx4_ASAP7_75t_L)
         1    2.2921    0.0156    0.0284    0.3406 ^ clk_delay_2492310/Y (BUFx4_ASAP7_75t_L)
         2   13.0015    0.0166    0.0281    0.3687 ^ clkbuf_1_0_0_clk_root/Y (BUFx24_ASAP7_75t_L)
         1    2.2971    0.0158    0.0386    0.4074 ^ clk_delay_3232384/Y (BUFx4_ASAP7_75t_L)
         9   39.0378    0.0357    0.0342    0.4416 ^ clkbuf_2_0_0_clk_root/Y (BUFx24_ASAP7_75t_L)
         4    8.5341    0.0161    0.0466    0.4882 ^ clkbuf_leaf_40_clk_root/Y (BUFx24_ASAP7_75t_L)
         1    2.1687    0.0153    0.0332    0.5214 ^ clk_delay_3362397/Y (BUFx4_ASAP7_75t_L)
         1    2.6508    0.0438    0.0367    0.5580 ^ _26790_/GCLK (ICGx1_ASAP7_75t_R)
         8   22.3236    0.0254    0.0395    0.5976 ^ clkbuf_0__14449_/Y (BUFx24_ASAP7_75t_L)
         8    8.1498    0.0151    0.0380    0.6356 ^ clkbuf_3_1__f__14449_/Y (BUFx24_ASAP7_75t_L)
                        0.0152    0.0008    0.6364 ^ u_line_station3.first_b_tdata[15]_reg/CLK (SDFHx1_A
                                  0.0080    0.6444   clock uncertainty
                                  0.0000    0.6444   clock reconvergence pessimism
                                  0.0002    0.6445   library hold time
                                            0.6445   data required time
    -------------------------------------------------------------------------------------
                                            0.6445   data required time
                                           -0.6220   data arrival time
    -------------------------------------------------------------------------------------
                                           -0.0225   slack (VIOLATED)

4. Own checks
===============================================================================

``make metrics-flat-timing`` (each copy's SPEF, 15 minutes), then
``metrics-clock-tree``, ``-clock-gating``, ``-vt``, ``-ir``,
``-utilization`` and ``-latency`` on ``top_route_10`` with ``feed_route_6``:

=================================  ===========================================  ======
Check                              Figure                                       Result
=================================  ===========================================  ======
flat setup, func SS                -51.9 ps, 133 endpoints                      miss
flat hold, func SS and FF          -29.3 ps (528) and -12.6 ps (286)            miss
flat hold, shift SS and FF         -39.2 ps (542) and -19.8 ps (286)            miss
flat setup, func FF, shift         +122.5 ps, +707.9 ps, +791.8 ps              pass
clk skew, SS and FF                100.6 ps and 88.5 ps                         miss
clk insertion, SS                  660.4 ps at u_feed3/gap_timeout[13]_reg      miss
axil_clk skew, SS and FF           101.9 ps and 60.4 ps                         miss
axil_clk insertion, SS             678.1 ps (limit 710 ps)                      pass
divider flop arrival, SS           169.8 ps early, 192.0 ps late                -
IR drop, both levels               2.123% + 0.539% = 2.662%                     pass
clock-gated flops                  99.95% (partition), 93.89% (top)             pass
SLVT share                         7.86% (partition), 0.00% (top)               pass
partition utilization              54.01% at the start, 61.37% as built         pass
latency, line to host              12 cycles (limit 22)                         pass
=================================  ===========================================  ======

The clk skew at SS runs from an SRAM of ``u_feed0``, which the partition
clocks early on purpose, to a port register of ``u_feed3``: the partition's
own sinks spread over about 100 ps, so the top's balance leaves no room.

``make scan-flush-top`` on the routed netlists shifted all nine chains
(5,154 to 5,194 flops on ``clk``, 92 on ``axil_clk``) with no mismatch,
41,472 scan flops in chains out of 41,472 (481 s to build, 31 s to run).

``make metrics-idle-power`` on the same netlists (gate-level idle and
workload runs, 98.53% of driver pins annotated in each): idle standard-cell
power 11.470 mW against 95.000 mW at full load at SS, 0.63 V and 100 C,
12.07% against the 15% limit (pass), and 4.770 mW against 102.200 mW at TT,
4.67% (about an hour, most of it the workload simulation).

5. Second hold session: top_route_11 and top_signoff_7
===============================================================================

The ECO of commit c3141ac adds a hold session at SS after the one at FF.
``top_route_11`` rebuilt the top from the ECO stage of ``top_route_10`` in
a build folder of its own (``make top-gds top-final-picture
TOP_BUILD=build/arb_top_r11``). The SS session saw only one endpoint at
-4.4 ps and added 14 cells, since the fast session's 716 buffers stood on
nets not yet routed. After routing again: setup -75.7 ps, hold -15.4 ps at
FF, clk insertion 613.3 ps and skew 118.1 ps in the flow's own report.

``top_signoff_7`` (``signoff run`` of the same configuration with its files
in that folder, ``-j 12``, not recorded) gave SIGNOFF OPEN: 27 checks pass,
crossings, equiv, rtl, clocks, routing, drc, lvs, ir (2.123%), power
(279.74 mW) and mutants among them, and every miss is on a pending row:

* slack: setup -52.5 ps at SS on 9 endpoints (host_tready to ``_26770_/ENA``);
  hold in func mode -21.6 ps at SS (84 endpoints, against 146), -14.9 ps at
  TT (21, against 111), -15.4 ps at FF (17, against 51); in shift mode
  -35.8 ps at SS (98, against 160);
* electrical: 107 slew pins at SS (against 132), worst ``_26814_/A``
  0.666 ns;
* levels: the partition's run fails.

The extra session roughly halved the hold endpoints and their total, and
left the worst figures where they were: they come from buffers that the
ECO placed on nets that it had not routed.
