===============================================================================
Top clock tree against its own spread: trials 10 to 14
===============================================================================

The runs ``top_route_7`` and ``top_route_8`` stopped in the global-route
hold repair with about 3,100 endpoints after an hour. The trials below read
the top's placed database of ``top_route_8`` and the partition views of
``feed_route_5``, and ran the tree stage (``flow/arb_top/cts.tcl``) in a
build folder of their own, with 4 threads. Each was judged at the tree
stage and, for ``top_trial_10``, at global route. All figures are at SS with
placement estimates unless said otherwise.

1. Where the spread came from
===============================================================================

The clock arrivals of the 6,384 top flops on ``clk`` at the tree stage of
``top_route_8`` ran from 427.3 to 570.2 ps, about evenly: 1,220 flops came
before 460 ps and 1,100 after 540 ps. The early and the late flops sit at
the same depth (root, four or five BUFx24 levels, one ICGx1, two or three
BUFx24 levels), so the spread is one of wire, not of levels. The latest are
the host merge's output and skid registers at the east edge, which arrive at
587.7 ps before any delay buffer. The delay step aimed every flop at the
partitions' mean register arrival (474.6 ps), so it raised the early flops to
about 430 ps and could not lower the late ones: 140 ps stayed between them,
and every path from an early flop to a late one needed that much hold delay.

2. Trials
===============================================================================

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Trial
     - Change
     - Result at the tree stage
   * - ``top_trial_10``
     - delay target at the latest top flop less half a step, not above a
       590 ps insertion goal; the trunk delays the partitions while their
       latest register stays within the goal
     - top flops 513.3 to 581.2 ps (68 ps), partition registers 471.9 to
       578.6 ps, clk insertion 584.5 ps, skew 108.9 ps; hold repair stopped on
       RSZ-0060 at -34.0 ps (2,636 buffers), setup -79.4 ps
   * - ``top_trial_10`` at global route
     - the same tree through ``flow/arb_top/global_route.tcl``
     - repair finished (about 25 minutes): 1,455 hold buffers, then
       RSZ-0060; setup -75.5 ps, hold -23.5 ps, clk insertion 596.9 ps, skew
       120.7 ps, 27,787 cells
   * - ``top_trial_11``
     - as 10, with hold between axil_clk flops left to the one-corner ECO
       session (a scan path between two axil_clk flops read -21.6 ps with
       213 ps of reconvergence pessimism, the mixed-corner latency of the
       generated clock)
     - the same: -34.0 ps, RSZ-0060. Of the 1,229 endpoints left, 365 were
       SRAM data inputs (worst -34.0 ps, spine station to the stage FIFO's
       SRAM), 200 line inputs to their first register, and the rest scan and
       station paths of a few ps
   * - ``top_trial_12``
     - as 11, with each SRAM clock pin moved up its leaf's buffer chain to
       30 to 45 ps ahead of the top flops' mean
     - hold +4.3 ps with 2,213 buffers; but the SRAM pins loaded the BUFx4
       chains they hung on, and 14 flops further down one chain came at
       626 ps (insertion 626.0 ps, skew 150.3 ps)
   * - ``top_trial_13``
     - as 12, with a BUFx4 of its own in front of each SRAM clock pin, whose
       input moves up the chain
     - hold +4.3 ps with 2,174 buffers, SRAM clocks 508.6 to 540.6 ps, top
       flops 513.8 to 584.4 ps, clk insertion 584.4 ps, skew 108.7 ps; setup
       -79.1 ps on one clock gate's enable (below)
   * - ``top_trial_14``
     - on 13: the clock gate whose enable misses setup copied to the 33
       leaves of its subtree (``flow/arb_top/late_gates.tcl``, outside the
       flow), then slew repair and setup repair
     - gating check from -61.5 ps to -26.7 ps; the 33 gates' enable net then
       takes 115 ps to spread over the host merge, and the library setup of
       ICGx5 is 54 ps. Not taken into the flow

The changes of ``top_trial_13`` went into commit 5d6a14b and are the tree of
``top_route_10``.

3. The clock gate on host_tready
===============================================================================

The host merge's output register loads on ``!host_tvalid || host_tready``,
and synthesis gives it a clock gate with that enable. The input budget puts
``host_tready`` 550 ps after the flops' mean clock arrival, the enable logic
takes about 150 ps (input buffer, NOR2, AO21, two buffers and an INVx13 to
the gates), and the gate is clocked at 321 ps, 230 ps before the mean,
because it stands at the head of a subtree that spans the east edge. The
check then misses by 62 to 79 ps however the tree is balanced (it read -4.5
ps with the former target only because the mean arrival was 60 ps earlier,
and flat timing of ``top_route_6`` read -67.9 ps). Two attempts are recorded
here: repair of the enable path at global route and in the ECO (it stayed
the worst path, -73.5 ps after repair in ``top_trial_10``), and the gate
moved to the leaves (``top_trial_14``, -26.7 ps). What is left is the RTL
change that the statement of work's closure plan names: take ``host_tready``
off the gate's enable (for example a gate enabled by the registered
``skid_valid || take`` with the ready as a data-side hold), which keeps the
function cycle for cycle.
