===============================================================================
The top on the signed-off partition: top_route_13 and top_signoff_8
===============================================================================

The run ``top_route_13`` built ``arb_top`` from synthesis to GDS at commit
e7b3c8c on the views of ``feed_route_8``, the partition that
``feed_signoff_10`` signs off (``make top-gds``, 4 threads, 12 for
routing, 92 minutes). It is the first whole top with the host merge's
two-entry output buffer and the tree stage of ``top_trial_15``.
``top_signoff_8`` is ``signoff run signoff/arb_top.toml -j 12`` on it.

1. Stages
===============================================================================

The flow's figures, setup at SS and hold at FF:

===========================  ==========  ==========  ======================================
Stage                        Setup WNS   Hold WNS    Other
===========================  ==========  ==========  ======================================
placement                    +10.3 ps    -9.4 ps     ideal clocks, 20,248 cells
tree, after repair           +13.4 ps    +8.1 ps     7,892 hold buffers, 261 clock delay
                                                     buffers; clk insertion 600.6 ps, skew
                                                     125.0 ps (estimates)
global route, before repair  -30.9 ps    -19.8 ps
global route, after repair   -11.5 ps    -11.8 ps    1,719 hold buffers, repair stopped at
                                                     its cap; 31,764 cells
ECO, routed and extracted    -70.6 ps    -8.1 ps     33,611 cells; clk insertion 649.3 ps,
                                                     skew 147.7 ps
===========================  ==========  ==========  ======================================

The ECO's worst setup path is ``axil_awvalid`` into the AXI4-Lite slave's
state register (-70.6 ps), and the next ones are the spine station's
``skid_valid`` to its data registers. The final stage reads hold -310.0 ps
at FF at the ``axil_rdata`` outputs, which are timed against the forwarded
``axil_clk_out``; sign-off reads -29.1 ps on the same outputs. The final
stage loads both corners in one session, in which a forwarded clock's
latency mixes them, and sign-off loads one at a time; that is the likely
cause of the gap, and it was not traced further.

2. Sign-off
===============================================================================

``top_signoff_8`` (41 minutes) gives SIGNOFF FAIL: 26 checks pass,
crossings, equiv, rtl, clocks, routing, drc, lvs, ir and mutants among
them. levels now finds the partition's own sign-off at PASS, so the check
fails only on its pending row, which is removed. record fails on one
figure, the cell area (5,066.6 um2 against 4,818.5 um2 recorded from an
earlier top), since this run was not made with ``--record``; it stands on
a pending row. slack and electrical are open on theirs:

==========================  ======================  ======================  =========
Item                        top_signoff_7           top_signoff_8           Endpoints
==========================  ======================  ======================  =========
setup, SS                   -52.5 ps (host_tready   -40.3 ps (spine         13
                            to a clock gate)        station select)
output setup, SS            met                     -17.3 ps (read pointer  38
                                                    to host_tkeep)
hold, func, SS / TT / FF    -21.6 / -14.9 /         -25.0 / -20.1 /         24 / 9 /
                            -15.4 ps                -29.1 ps                11
hold, shift, SS             -35.8 ps                -44.1 ps                33
slew over 0.32 ns, SS       107 pins                121 pins (0.533 ns)
IR drop, VDD / VSS          2.123% (worst)          1.94% / 2.12%
power, workload             279.74 mW               278.63 mW
==========================  ======================  ======================  =========

``host_tready`` no longer limits setup or hold. The two-entry buffer's read
pointer now drives all 516 host data and keep selects through its buffer
tree, and 38 outputs miss their 550 ps budget by up to 17.3 ps: a copy of
the pointer for each lane is the fix left. The func-mode hold endpoints count register
inputs and outputs together (19 and 5 at SS, 4 and 5 at TT, 3 and 8 at
FF). The func-mode hold misses are
at the timestamp inputs, whose minimum delay counts from the mean clock,
and at the ``axil_rdata`` outputs against the forwarded clock; the shift
misses are at the AXI4-Lite write data inputs. The own checks
(``make metrics``) were not run on this top, so the flat timing and clock
tree rows keep their ``top_route_10`` figures.

The IR drop of both levels, from the two sign-off runs added by hand, is
2.12% + 0.42% = 2.54% against 3%; ``make metrics-ir`` was not run.
