===============================================================================
Both levels from a clean checkout: release_build_9
===============================================================================

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone at ae0a262 with an
empty build folder, from 02:48 to 06:27 UTC (218 min), with no other layout
run on the machine; a CI rehearsal ran beside it for its first 20 minutes.
The partition (``feed_route_17``) took 78 minutes from synthesis to its
views, the top (``top_route_24``) 71 minutes from its floorplan to GDS,
beside the partition's sign-off, and the top's sign-off 59 minutes, beside
the hand-off set, the scan and four-state simulations and the idle-power
run. The own checks (``metrics23``) ran last.

The RTL and layout inputs are those of bf3517c. The partition's sign-off
figures equal those of ``feed_route_16`` (``feed_signoff_19``) to the last
digit, and ``make feed-final-picture`` wrote a picture equal byte for byte
to the one of ``feed_route_16``; the databases themselves were not
compared, since that build is gone.

1. Sign-off verdicts
===============================================================================

Excerpt of ``build/logs/signoff_all/feed_signoff.log`` (``feed_signoff_20``)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 28 s
    PASS  size         2 of 2 items passed, 35 s
    PASS  structure    7 of 7 items passed, 37 s
    PASS  design       14 of 14 items passed, 54 s
    PASS  equiv        6 of 6 items passed, 129 s
    PASS  lvs          7 of 7 items passed, 130 s
    PASS  grid         7 of 7 items passed, 131 s
    PASS  crossings    4 of 4 items passed, 260 s
    PASS  parasitics   3 of 3 items passed, 555 s
    PASS  electrical   13 of 13 items passed, 555 s
    PASS  slack        36 of 36 items passed, 556 s
    PASS  corners      11 of 11 items passed, 556 s
    PASS  routing      6 of 6 items passed, 1025 s
    PASS  coverage     3 of 3 items passed, 1030 s
    PASS  macros       11 of 11 items passed, 1030 s
    PASS  power        3 of 3 items passed, 1088 s
    PASS  ir           2 of 2 items passed, 1356 s
    PASS  exceptions   3 of 3 items passed, 1365 s
    PASS  constrained  19 of 19 items passed, 1366 s
    PASS  clocks       10 of 10 items passed, 1366 s
    PASS  sdc          20 of 20 items passed, 1367 s
    PASS  bench        15 of 15 items passed, 1431 s
    PASS  gatesim      24 of 24 items passed, 2173 s
    PASS  drc          3 of 3 items passed, 2174 s
    PASS  rtl          7 of 7 items passed, 2296 s
    PASS  mutants      2 of 2 items passed, 2505 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS arb_feed: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Excerpt of ``build/logs/signoff_all/top_signoff.log`` (``top_signoff_20``)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 20 s
    PASS  placement    4 of 4 items passed, 23 s
    PASS  structure    7 of 7 items passed, 34 s
    PASS  design       14 of 14 items passed, 39 s
    PASS  grid         7 of 7 items passed, 44 s
    PASS  equiv        6 of 6 items passed, 100 s
    PASS  crossings    5 of 5 items passed, 118 s
    PASS  parasitics   3 of 3 items passed, 298 s
    PASS  electrical   13 of 13 items passed, 298 s
    PASS  slack        36 of 36 items passed, 299 s
    PASS  corners      11 of 11 items passed, 300 s
    PASS  lvs          7 of 7 items passed, 447 s
    PASS  bench        15 of 15 items passed, 588 s
    PASS  rtl          6 of 6 items passed, 623 s
    PASS  exceptions   3 of 3 items passed, 631 s
    PASS  clocks       16 of 16 items passed, 631 s
    PASS  constrained  19 of 19 items passed, 631 s
    PASS  power        3 of 3 items passed, 633 s
    PASS  sdc          20 of 20 items passed, 633 s
    PASS  routing      6 of 6 items passed, 706 s
    PASS  macros       15 of 15 items passed, 736 s
    PASS  coverage     3 of 3 items passed, 739 s
    PASS  ir           2 of 2 items passed, 789 s
    PASS  gatesim      24 of 24 items passed, 829 s
    PASS  drc          3 of 3 items passed, 2105 s
    PASS  mutants      2 of 2 items passed, 2152 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS arb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

2. Own checks (metrics23)
===============================================================================

The status lines of ``build/metrics/metrics-*.log``::

    metrics-clock-gating.log:PASS  arb_feed flops behind a clock gate 99.96% of 9320 (limit 90%)
    metrics-clock-gating.log:PASS  arb_top flops behind a clock gate 93.15% of 6526 (limit 90%)
    metrics-clock-tree.log:PASS  axil_clk skew func_SS 17.9 ps from u_axil_slave.error_reg/CLK to request_addr[13]_reg/CLK (limit 100 ps)
    metrics-clock-tree.log:PASS  axil_clk insertion func_SS 557.5 ps at request_addr[10]_reg/CLK (limit 710 ps)
    metrics-clock-tree.log:PASS  clk skew func_SS 90.1 ps from u_feed1/g_line[1].u_buffer.g_bank[1].u_sram.u_macro/clk to u_feed2/g_queue[0].u_queue.stage_desc[3][5]_reg/CLK (limit 100 ps)
    metrics-clock-tree.log:PASS  clk insertion func_SS 586.8 ps at u_feed2/g_queue[0].u_queue.stage_desc[3][5]_reg/CLK (limit 600 ps)
    metrics-clock-tree.log:PASS  axil_clk skew func_FF 9.3 ps from u_axil_slave.response_seen_reg/CLK to request_addr[10]_reg/CLK (limit 100 ps)
    metrics-clock-tree.log:PASS  clk skew func_FF 80.3 ps from u_gap_log.u_memory.u_macro/clk to u_feed2/g_queue[0].u_queue.stage_desc[3][5]_reg/CLK (limit 100 ps)
    metrics-flat-timing.func_FF.log:PASS  flat setup func FF: WNS 162.9 ps, TNS 0.0 ps, 0 endpoints (limit 0)
    metrics-flat-timing.func_FF.log:MISS  flat hold func FF: WNS -8.0 ps, TNS -137.9 ps, 47 endpoints (limit 0)
    metrics-flat-timing.func_SS.log:PASS  flat setup func SS: WNS 7.2 ps, TNS 0.0 ps, 0 endpoints (limit 0)
    metrics-flat-timing.func_SS.log:PASS  flat hold func SS: WNS 8.0 ps, TNS 0.0 ps, 0 endpoints (limit 0)
    metrics-flat-timing.shift_FF.log:PASS  flat setup shift FF: WNS 912.7 ps, TNS 0.0 ps, 0 endpoints (limit 0)
    metrics-flat-timing.shift_FF.log:MISS  flat hold shift FF: WNS -8.0 ps, TNS -137.9 ps, 47 endpoints (limit 0)
    metrics-flat-timing.shift_SS.log:PASS  flat setup shift SS: WNS 860.8 ps, TNS 0.0 ps, 0 endpoints (limit 0)
    metrics-flat-timing.shift_SS.log:PASS  flat hold shift SS: WNS 8.0 ps, TNS 0.0 ps, 0 endpoints (limit 0)
    metrics-idle-power.log:PASS  idle standard-cell power 12.84% of full load at SS, 0.63 V and 100 C (12.790 mW against 99.600 mW, limit 15%)
    metrics-ir.log:PASS  static drop, top 2.267% + partition 0.439% = 2.706% (limit 3%)
    metrics-latency.log:PASS  in-order latency, line input to host stream, 12 cycles (limit 22)
    metrics-utilization.log:PASS  partition utilization started at 54.03%, 63.71% as built (target 54% +- 0.5 at the floorplan)
    metrics-vt.log:PASS  arb_feed SLVT share 9.57% of 57045 standard cells (limit 28%)
    metrics-vt.log:PASS  arb_top SLVT share 0.00% of 34837 standard cells (limit 28%)

Flat hold at FF misses on 47 endpoints in both modes. The endpoint table of
``build/metrics/flat/hold_func_FF.rpt`` lists 20 of them, all parser input
registers: 12 of line 0 and 4 of line 1 of ``u_feed0`` and 4 of
``u_feed2``, the worst from ``feed_a_tdata[40]_reg`` of the top's line
station to ``u_feed0/g_line[0].u_parser.in_data[40]_reg`` at -7.96 ps. The
top's sign-off passes the same paths through the partition's views (its
worst hold +3.38 ps at FF).

3. Scan, four-state and hand-off
===============================================================================

The verdict lines of ``build/scan/*/*.log``; the ``-broken`` runs must fail::

    flush_feed/flush.log:scan_flush: PASS, 8 chains
    flush_top/flush.log:scan_flush: PASS, 9 chains
    flush_broken/flush.log:scan_flush: FAIL, 1 of 8 chains
    xprop_rtl/xprop.log:xprop: PASS, 20 control outputs known in 165 samples
    xprop_netlist/xprop.log:xprop: PASS, 20 control outputs known in 165 samples
    xprop_broken/xprop.log:xprop: FAIL, 17 findings
    ports_rtl/xprop.log:ports: PASS, 629 output bits driven in 224 samples
    ports_netlist/xprop.log:ports: PASS, 629 output bits driven in 224 samples
    ports_float_broken/xprop.log:ports: FAIL, 2 findings

The shift-cell check on damaged models failed as it should ("shift-cell
models differ from the kit's"). ``ports_netlist`` is the first run of the
driven-output check on the routed netlists (``ports_netlist_1``): no output
bit of ``arb_top`` floats in 224 samples, 64 of them with ``scan_en`` high.

``make handoff handoff-check`` read back every view, GDS, constraint set
and pin file of both levels ("handoff-check: arb_feed passed",
"handoff-check: arb_top passed"). The manifest marks both levels DIRTY,
since the recording sign-off had rewritten ``runs/signoff.csv`` in the
checkout before the hand-off set was made; that file is committed from
this run.
