===============================================================================
Channel rows, far clock sinks and reset copies: top_route_15 and top_signoff_10
===============================================================================

The run ``top_route_15`` built ``arb_top`` from synthesis to GDS on the
views of ``feed_route_8`` (``make top-gds``, 4 threads, 12 for routing), its
last stage at commit 9f0674f.
Against ``top_route_14`` it has four changes, each with the report that
called for it:

- The channel between the south partitions keeps its rows all the way up
  to the spine (0d0aa1d). Blocked for global placement, they open before
  the placement stage's repair, so that the south ports' nets can take
  repeaters and hold buffers along their 165 um. With rows at the foot
  alone, 46 pins broke the slew limit at SS and the shift session's hold
  buffers at the AXI4-Lite inputs found no row (``top_signoff_9``).
- After the tree builder, a flop more than 35 um from its leaf buffer moves
  to the nearest leaf net of the same gate or root at the same depth
  (0d0aa1d), and a net with no scan flop below takes no delay buffer
  (ec03e1a). One flop had hung 90 um from its leaf and broken the clock
  slew limit at TT (``top_signoff_9``).
- Synthesis keeps the clock and reset unit's seven reset registers as seven
  flops (0d0aa1d). Merged, one flop drove all four partitions' resets, and
  flat setup missed by 4.7 ps from it into ``u_feed0`` (``metrics14``).
- The ECO keeps a new buffer when a row lies within 3 um across as well as
  along it (9f0674f). Judged along the rows' height alone, the rule took
  out 219 hold buffers at the line ports in the die's west margin, and the
  line and timestamp inputs read -35 to -62 ps after the fast hold session.
  The ECO stage was run again from its first session on the same routed
  top.

The first start of the tree stage did not end: on the new placement the
far-sink step left a tree net with no scan flop below it, and the balancing
read that net's allowance as unbounded. It was stopped after 30 minutes and
the bound added (ec03e1a).

``top_signoff_10`` is ``signoff run signoff/arb_top.toml -j 10 --record``
on it, and ``metrics15`` is ``make metrics-flat-timing``,
``metrics-clock-tree``, ``metrics-clock-gating``, ``metrics-vt`` and
``metrics-ir`` on it with ``feed_route_8``.

1. Stages
===============================================================================

The flow's figures, setup at SS and hold at FF. The tree, global-route and
final stages load both corners in one session; each ECO session loads one.

=============================  ==========  ==========  =====================================
Stage                          Setup WNS   Hold WNS    Other
=============================  ==========  ==========  =====================================
placement                      +14.6 ps    -9.7 ps     20,732 cells; 23 repeaters in the
                                                       channel
tree, after repair             +7.1 ps     +4.1 ps     98 far flops moved, none left over
                                                       35 um; 303 clock delay buffers;
                                                       6,804 hold buffers; clk insertion
                                                       586.1 ps, skew 113.9 ps (estimates)
global route, before repair    -23.3 ps    -6.8 ps     no overflow
global route, after repair     -4.5 ps     +6.3 ps     1,753 hold buffers (cap reached);
                                                       31,391 cells
detailed route                                         0 violations
ECO, first round routed        +12.9 ps    -15.2 ps    32,964 cells; clk insertion 552.2 ps
ECO, second round routed       +9.5 ps     +3.8 ps     33,238 cells; clk insertion 562.6 ps,
                                                       skew 124.1 ps
=============================  ==========  ==========  =====================================

The ECO's sessions, each read before and after its repair on extracted
parasitics (new nets have no wire in the after-figure; the limit pins are
counted at the session's corner):

==================  ======  ====================  ====================  =====================
Session             Corner  Before                After                 Change
==================  ======  ====================  ====================  =====================
setup               SS      setup +9.5 ps         setup +21.1 ps        1 cell
hold                FF      hold -71.1 ps         hold -16.0 ps         1,234 cells
slowhold            SS      hold -13.2 ps         hold +8.7 ps          37 cells
shifthold           SS      hold -56.9 ps         hold -9.7 ps          85 cells
electrical          SS      179 limit pins        6 limit pins          237 cells, 50
                                                                        buffers taken out
hold2               FF      hold -16.2 ps         hold -38.2 ps         171 cells
slowhold2           SS      hold -34.9 ps         hold +8.0 ps          25 cells
shifthold2          SS      hold -28.7 ps         hold +8.0 ps          10 cells
electrical2         SS      113 limit pins        0 limit pins          79 cells, 35
                                                                        buffers taken out
==================  ======  ====================  ====================  =====================

The shift sessions now see the AXI4-Lite inputs (-56.9 ps before) and
place their buffers. No session removed a hold buffer for want of a row.

2. Sign-off
===============================================================================

``top_signoff_10`` gives SIGNOFF FAIL with 27 checks passing, clocks,
levels, drc, lvs, equiv, rtl, crossings, ir and mutants among them; slack
and electrical fail. The pending rows ``arb_top:slack``,
``arb_top:electrical`` and ``arb_top:clocks`` were taken out before the run
(4def5dd), so that a clean run could pass; the two that still fail are
listed again with this run's figures. The figures were written to
``runs/signoff.csv``. The run took 53 minutes at 10 jobs beside the own
checks and the idle-power simulations.

==========================  ======================  ======================  =========
Item                        top_signoff_9           top_signoff_10          Endpoints
==========================  ======================  ======================  =========
setup, func, SS             +28.9 ps                +10.4 ps                0
output setup, SS            met                     met                     0
hold, func, SS / TT / FF    +9.2 ps / met /         -5.4 ps / met / met     2 / 0 / 0
                            -0.085 ps
hold, shift, SS / TT / FF   -41.3 / -26.9 /         -5.4 ps / met / met     2 / 0 / 0
                            -22.9 ps
slew over 0.32 ns,          46 / 43 / 103 pins      62 / 58 / 83 pins
SS / TT / FF
clock-pin slew, TT          63.7 ps (one pin)       met (clocks passes)
IR drop, VDD / VSS          1.94% / 2.12%           1.94% / 2.12%
power, workload             279.14 mW               278.77 mW
cells, area                 34,311, 5,155.3 um2     33,238, 5,073.2 um2
wire length                 417,640 um              412,150 um
==========================  ======================  ======================  =========

The one hold miss in both modes is a scan path from the partition
(``timing/func/SS/hold.rpt``, clock lines shortened):

.. code-block:: text

   Startpoint: u_feed3 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_egress[0].u_spine_station.out_data[103]_reg
                       0.0311    0.0048    0.2032 ^ u_feed3/clk (arb_feed)
        1    9.4863    0.0387    0.3479    0.5511 v u_feed3/scan_out[4] (arb_feed)
                       0.0390    0.0029    0.5541 v g_egress[0].u_spine_station.out_data[103]_reg/SI
                       0.0149    0.0010    0.5514 ^ g_egress[0].u_spine_station.out_data[103]_reg/CLK
                                           0.5594   data required time
                                          -0.0054   slack (VIOLATED)

The ECO's slow hold session left it at +8.0 ps; the last full route moved
it by 13.4 ps. The worst slew pin, ``_23515_/A`` at 0.434 ns at SS, is the
load of ``input10``, a south input's BUFx8 at the channel's foot that
drives 165 um to the spine: placement repair put 23 repeaters in the
channel, the ECO's slew sessions judge SS alone, and the last one (no pin
at SS in its extracted figures) comes before the last full route. The
other pins are the same kind of net and the scan enable's fan-out into the
line stations (a BUFx24 driving 87 SE pins, 0.340 ns at SS).

3. Own checks and hand-off
===============================================================================

==========================================  ======================  ======================
Check                                       top_route_14            top_route_15
==========================================  ======================  ======================
flat setup, func, SS                        -4.7 ps (4)             -4.6 ps (2)
flat hold, func, SS / FF                    +1.3 / -0.1 ps (1)      -17.1 (35) / +3.8 ps
flat hold, shift, SS / FF                   -41.3 (15) / -22.9 ps   -17.1 (35) / +3.8 ps
                                            (9)
clk insertion, SS                           580.0 ps                562.7 ps
clk skew, SS / FF                           103.8 / 71.6 ps         91.2 / 67.2 ps
axil_clk insertion, skew at SS              575.5 ps, 97.5 ps       580.5 ps, 95.9 ps
flops behind clock gates, top               93.23%                  93.16%
SLVT share, top                             0.00%                   0.00%
IR drop, both levels                        2.118% + 0.420% =       2.118% + 0.420% =
                                            2.538%                  2.538%
==========================================  ======================  ======================

The flat setup misses are the host merge's read pointer to
``host_tdata[399]`` and ``[385]``; no reset path misses. The flat hold
misses are led by the scan path of section 2 (-17.1 ps, 11.7 ps worse than
the views read it) and ``ts_value[16]`` (-15.6 ps). The clock skew now
passes: in the flow's figures the top's own flops spread over 72.6 ps at
SS against 108.9 ps on ``top_route_14``.

``make scan-flush-top`` (``scan15``) shifted all nine chains of the routed
netlist with no mismatch: chains 0 to 7 hold 5,160 to 5,200 flops and chain
8 holds 92, 41,518 scan flops in all. ``make handoff-top`` and ``make
handoff-check-manifest handoff-check-top`` made and read back the top's
set (21 files of both levels match the manifest; LEF, Liberty at three
corners, netlist, SPEF, GDS, both SDCs and the pin file pass), and the
partition's set was made and read back from ``feed_route_8`` at ec03e1a.

``make metrics-idle-power`` on the same netlists (``idle_power_5``), with
the idle window of the RTL run of ``top_signoff_9`` (the RTL is unchanged),
reads 11.510 mW of idle standard-cell power against 93.900 mW at full load
at SS, 12.26% against the limit of 15%, and 4.78% at TT; 98.54% of driver
pins are annotated in both runs.
