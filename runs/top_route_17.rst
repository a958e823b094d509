===============================================================================
Top on the repaired RTL: top_route_17
===============================================================================

``top_route_17`` is the top built from synthesis on the partition of
``feed_route_9``, by ``make signoff SIGNOFF_FLAGS=--record`` at d070a30 in
the same clone (13:32 to 14:42 UTC, with an empty route fix list).
``top_signoff_13`` is that run's ``signoff run signoff/arb_top.toml -j 8
--record`` (14:42 to 15:18). It gave SIGNOFF FAIL on four checks, with 24
passing.

.. code-block:: text

   FAIL  ir      drop/VSS: 2.5861 % (at most 2.5), 18.1 mV at u_feed1 (256.665, 291.303)
   FAIL  clocks  slew/func/TT: 72.596 ps (at most 60),
                 g_egress[0].u_spine_station.out_data[16]_reg/CLK; 12 of 6526 pins over
   FAIL  levels  arb_feed: build/signoff/arb_feed/report.json says FAIL
   FAIL  goals   die_area_um2: 1.4237e+05 (at most 1.395e+05)
   SIGNOFF FAIL arb_top (not signed off): 24 passed; failed: ir, clocks, levels, goals

The figures that passed are listed below.

===================================  =================================
Figure                               Value
===================================  =================================
setup, SS                            +23.8 ps
hold, FF                             +2.0 ps
die                                  379.08 x 375.57 um
top's own cells (synthesis, routed)  19,045 and 18,143 logic cells
power, workload, both levels         283.78 mW
coverage, lines and branches         99.16% and 98.61%
mutants, all and control logic       27 of 30 and 18 of 20
routing, DRC, LVS, equivalence       pass
===================================  =================================

The slack check passes with the two-cycle paths from the slave's gate
registers to the AXI4-Lite outputs, and the check ``exceptions`` passes.
The flow's own final report read -205.5 ps of hold at the AXI4-Lite
outputs with no clock reconvergence credit on the forwarded clock, which
sign-off's slack check does not confirm.

1. Causes
===============================================================================

* The die follows the partition: ``feed_route_9`` is 163 um square
  against 160 um at release 1.0, and the floorplan places four of them, so
  the top's die grew past its outline of 139,500 um2.
* The top's VSS drop of 2.586% lies over ``u_feed1``. With the partition's
  own 0.701% it is 3.29% against the 3% shared by both levels. It was not
  analysed further.
* The clock-pin slew at TT of 72.6 ps is at spine station flops of
  ``g_egress[0]``, 12 pins over the limit. It was not analysed further.
* ``levels`` fails because the partition's run failed.

2. Other steps of the run
===============================================================================

* The hand-off set was written, and its read-back passed the views, GDS and
  constraints but failed the pin list: ``arb_top_pins.txt`` differs from
  ``6_final.odb`` in 2,712 lines, because the larger die moved every pin.
* ``make scan-checks`` stopped at ``xprop-rtl`` (section 3). Run on their
  own, the scan flushes pass on the partition's 8 chains and the top's 9
  chains (44,469 scan flops), and the broken chain and cell models fail as
  they must.
* ``make xprop-netlist`` on the routed netlists gives the same result as on
  the RTL: every one of the 20 control outputs known from the release, the
  slave's readies and valids low in all 20 reset samples, and one finding,
  the read of feed 0 ``GAP_TIMEOUT`` returning 0x400 against the check's
  constant of 4,096 (``xprop_netlist_27``).
* Idle power did not run, because its bench run was stopped to give the
  sign-off runs the cores.
* The own checks (``make metrics`` without idle power, ``metrics18``) pass
  flat setup and hold across both levels in both modes (setup +12.3 ps at
  SS, hold +9.4 ps at SS and +2.0 ps at FF), clock insertion (577.6 ps for
  ``clk``, 436.9 ps for ``axil_clk``), clock gating (99.96% and 93.15%),
  SLVT share (7.60% and 0.00%), the partition's starting utilization
  (53.99%) and latency (12 cycles). They miss the ``clk`` spread at SS,
  100.2 ps against 100 (91.3 ps at FF), and the static drop of both levels,
  3.287% against 3%.

3. Not done
===============================================================================

* The top was not rebuilt on ``feed_route_10``.
* The top's drop and clock slew were not analysed, since the die outline
  is missed until the partition shrinks.
