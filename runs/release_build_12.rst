===============================================================================
Rebuild of the span mend: release_build_12
===============================================================================

``make signoff SIGNOFF_FLAGS=--record`` was run on a fresh clone at fb76443
(the RTL of record ``unit_crossings_1``, the top ECO's extra hold margin at
the partition inputs of record ``flat_hold_margin_1``) with an empty build
folder, from 22:30 UTC. Test cases and documents added after fb76443 do not
enter the layout stages, whose inputs are hashed by content. The partition
was routed as ``feed_route_18`` and signed off as ``feed_signoff_21``. The
top's layout (``top_route_25``) had ended its ECO and was in its final
stage when the work had to land, so the top's sign-off, flat timing across both levels and
the scan and four-state simulations of this layout were not run.

1. Partition
===============================================================================

``feed_signoff_21`` failed three of its checks and passed 24:

.. code-block:: text

   FAIL  routing  fail rules/Corner_Spacing/M3: 1 ... _08920_ and net17370
                  at 44.415 67.290 um
   FAIL  ir       fail drop/VSS: 0.76314 % (at most 0.5), 5.34 mV at
                  clkbuf_leaf_27_g_line[0].u_buffer.clk (127.764, 118.26)
                  fail drop/VDD: 0.75714 % (at most 0.5), 5.3 mV at
                  clkbuf_leaf_29_g_line[0].u_buffer.clk (127.764, 92.07)
   FAIL  rtl      fail registers: 639 of 9481 registers' next states differ
                  from the RTL: u_arbiter.armed, expected[0], ...
   SIGNOFF FAIL arb_feed (not signed off): 24 passed; failed: rtl, routing, ir

* Routing. The detailed router reported no violation, and sign-off's rule
  check found one corner spacing on M3. A new stage of the partition flow
  (f27eae7, ``flow/arb_feed/route_fix.tcl``) routes the nets listed in
  ``flow/arb_feed/route_fixes.tsv`` again alone, as the top's route fix
  does. On a copy of this run's databases (``feed_fix_1``) it left no
  violation, and sign-off's routing, slack and LVS checks passed on the
  result. The fast and typical timing views then differ in one clock-tree
  arc by 0.2 fs, which would start the top's layout again from its clock
  tree.
* IR drop. All 36 points over 0.5% lie in a strip 3 um wide (x from 126.9
  to 129.7 um, y from 92 to 118 um) just east of line 1's first buffer SRAM,
  where the clock leaf buffers of line 0's buffer stand. The partition's
  power was 56.27 mW (56.01 mW in ``feed_signoff_20``), so the drop points
  to the grid in that strip rather than to the load. The die grew from
  160.92 to 163.13 um, which moves the straps against the SRAMs. The cause
  was not read further, and a grid change needs the partition built again
  from its power grid.
* Register check. The RTL's ``armed``, ``write_valid`` and
  ``write_candidate_valid`` registers found no partner in the netlist, so
  the registers whose next states read them were left unmatched. This run
  shared the machine with two other checks and a CI run (load 14 to 16 on
  15 cores), and this check's behaviour matching is bounded in time. The
  same netlist's check run again alone (``feed_rtl_2``) passed, 7 of 7 items in 505 s.

===============================  ======================  ======================
Figure                           ``feed_signoff_20``     ``feed_signoff_21``
===============================  ======================  ======================
setup, SS                        +7.17 ps                +0.42 ps
hold, FF                         +1.78 ps                +0.77 ps
die                              25,895.2 um2            26,603.9 um2
logic cells (size check)         44,302                  47,829
clock-pin slew, TT               58.29 ps                51.51 ps
port registers, spread at SS     39.9 ps                 35.7 ps
IR drop                          0.439%                  0.763% (missed)
power, workload, TT              56.01 mW                56.27 mW
coverage, lines and branches     99.89%, 99.38%          99.79%, 98.60%
mutants, all and control         26 of 30, 19 of 20      26 of 30, 18 of 20
===============================  ======================  ======================

2. Top
===============================================================================

The top's ECO ended its second round with these session figures, which
are the flow's own and not sign-off's:

.. code-block:: text

   timing eco: setup wns -6.6 ps tns -6.6 ps (slow), hold wns 8.8 ps tns 0.0 ps (fast)
   clock eco: clk insertion 645.4 ps, skew 123.5 ps across both levels, axil_clk insertion 480.6 ps

The clock figures are above the own checks' limits of 600 ps of insertion
and 100 ps of spread, against 586.8 ps and 90.1 ps in ``metrics23``, so
the top's tree does not yet follow the larger partition. They were not
read further.

Flat timing of both levels in the functional mode was taken on the final
databases by ``make metrics-flat-timing`` in this run's checkout
(``flat_trial_12``):

.. code-block:: text

   MISS  flat hold func FF: WNS -7.7 ps, TNS -358.6 ps, 113 endpoints (limit 0)
         feed_a_tdata[51]_reg/QN -> u_feed0/g_line[0].u_parser.in_data[51]_reg/D
   MISS  flat setup func SS: WNS -26.5 ps, TNS -51.8 ps, 4 endpoints (limit 0)
         host_tready -> host_stall_reg/D
   PASS  flat hold func SS: WNS 17.0 ps
   PASS  flat setup func FF: WNS 138.8 ps

So the extra hold uncertainty at the partition clock pins did not mend
flat hold into the parser inputs on this layout, and flat setup from
``host_tready`` misses too.

3. Not run
===============================================================================

The top's sign-off, the shift mode of flat timing, the clock figures across
both levels, the scan flush, the four-state simulations on the routed
netlists and the hand-off read-back were not reached.
