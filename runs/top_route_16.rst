===============================================================================
Slew at both corners, the scan enable's fanout and a route fix: top_route_16
===============================================================================

The run ``top_route_16`` built ``arb_top`` again from its ECO stage on the
routed top of ``top_route_15`` (placement, tree, global and detailed
routing unchanged, views of ``feed_route_8``): ``make top-gds``, 4 threads,
12 for routing, the ECO stage at commit 7e79cba and the route fix stage,
final stage and GDS at d47878d. Against ``top_route_15`` its ECO has five
changes, each with the report that called for it:

- A repeater that repair puts within 12 um of a row is moved onto that row
  for the legalizer, and only one further away, over a partition, is taken
  out (edaabcd). Taking out every new buffer more than 3 um from a row
  left the south ports' nets without repeaters: 35 of 103 went in the
  second slew session of ``top_route_15``, 16 of them 2 to 5 um east of the
  channel's rows, and sign-off read 0.434 ns at SS on a 165 um net.
- Slew is repaired at FF in a session of its own after the one at SS
  (edaabcd); sign-off had read 83 pins over the limit at FF.
- Nets that the ECO has not routed yet are judged on placement estimates
  raised to 1.4 times the platform's capacitance and 1.1 times its
  resistance a micron (edaabcd): a BUFx2 up the channel drove 24 fF by the
  estimate and 32 fF once routed.
- The scan enable's nets are bounded to 32 loads (a45d58e, narrowed at
  7e79cba), as the partition's are. The second round's slow hold sessions
  repair to 20 ps, and the setup sessions count the host outputs' budget
  15 ps tighter, for the register that flat timing counts it from
  (edaabcd).
- A route fix stage between the ECO and the final stage routes the nets of
  ``flow/arb_top/route_fixes.tsv`` again alone, with every other wire kept
  (d47878d), for the one net whose M4 broke spacing to a VDD via in
  ``top_signoff_11``.

Two tries were stopped before the one recorded here:

- The first (edaabcd) read 39 pins over the slew limit at FF in its fast
  slew session, which repair did not mend: the scan enable reaches its
  6,500 loads through a chain of BUFx24 repeaters with 44 to 107 loads each,
  whose farthest pins read 0.338 ns at FF behind 113 ps of wire, where
  placement estimates see no miss. It was stopped at its first route.
- The second (a45d58e) bounded every net to 32 loads. Repair then put
  chains of BUFx2 fanout buffers on the stations' select nets, and the
  first round's routed top read setup -93.7 ps at SS (TNS -8.8 ns), from
  ``g_egress[0].u_stage_fifo.read_pending_reg`` through six such buffers.
  It was stopped in its second round, and the bound now holds on the scan
  enable's 84 nets alone, while the 61 other nets over 32 loads are held
  untouched.

``top_signoff_11`` is ``signoff run signoff/arb_top.toml -j 10 --record``
on the ECO's database before the route fix stage existed, ``top_signoff_12``
the same on the route-fixed top. ``metrics16`` is ``make
metrics-flat-timing``, ``metrics-clock-tree``, ``metrics-clock-gating`` and
``metrics-vt`` on the ECO's database with ``feed_route_8``, and
``metrics17`` the same on the route-fixed top.

1. ECO stage
===============================================================================

Each session read before and after its repair on extracted parasitics (new
nets have no wire in the after-figure; limit pins are counted at the
session's corner). The setup sessions read the host outputs 15 ps tighter.

==================  ======  ====================  ====================  =====================
Session             Corner  Before                After                 Change
==================  ======  ====================  ====================  =====================
setup               SS      setup -5.5 ps         setup +18.0 ps        19 cells
hold                FF      hold -71.1 ps         hold -16.0 ps         1,245 cells
slowhold            SS      hold -13.2 ps         hold +8.6 ps          38 cells
shifthold           SS      hold -56.9 ps         hold -9.7 ps          85 cells
electrical          SS      178 limit pins        0 limit pins          1,195 cells; 395
                                                                        buffers on the scan
                                                                        enable's 79 nets over
                                                                        32 loads; 95 moved
                                                                        onto a row, 99 taken
                                                                        out
fastelectrical      FF      0 limit pins          0 limit pins          none
first round routed  SS, FF  setup +25.7 ps,       0 limit pins          33,839 cells
                            hold -15.2 ps
hold2               FF      hold -15.2 ps         hold -10.3 ps         274 cells
slowhold2           SS      hold +2.1 ps          hold +19.2 ps         350 cells (margin
                                                                        20 ps)
shifthold2          SS      hold +9.0 ps          hold +20.1 ps         1 cell
electrical2         SS      0 limit pins          0 limit pins          6 cells; 32 taken out
fastelectrical2     FF      0 limit pins          0 limit pins          none
second round routed SS, FF  setup +12.1 ps,       no limit pin          34,468 cells, 5,242.0
                            hold +3.7 ps                                um2; clk insertion
                                                                        568.6 ps
==================  ======  ====================  ====================  =====================

The route fix stage removed the listed net's wire, gave guides to that net
alone and routed it in 23 minutes with no violation left. Its database
differs from the ECO's in four nets, read back as DEF: the listed one, and
three clock trunk nets whose M1 and M2 segments at their pins lost the
taper flag, which on those layers changes neither width nor spacing.
Given a list that names a net the database lacks, the stage stopped with
"route_fix: no net no_such_net" and wrote no database.

2. Sign-off
===============================================================================

``top_signoff_11`` gave SIGNOFF FAIL with 27 checks passing, slack,
electrical, clocks, levels, lvs, equiv, rtl, ir and mutants among them;
routing and drc failed at one place, M4 of
``g_egress[3].u_part_station.in_data[123]`` at 326.60, 164.96 um, 1 nm
from a VDD via's M4 landing (spacing and end-of-line keep-out in the
router's rules, M4.S.1 in the deck). The ECO's own route had reported no
violation there. The route fix stage was written for it.

``top_signoff_12`` (checkout 91eb11d, the pending list empty) on the
route-fixed top gives SIGNOFF PASS: 29 checks pass, and frozen, antenna,
rebuilt, faults and record are not applicable. Its figures were written to
``runs/signoff.csv``. It took 51 minutes at 10 jobs beside the
idle-power simulation, the own checks and the CI rehearsal.

==========================  ======================  ======================  ======================
Item                        top_signoff_10          top_signoff_11          top_signoff_12
==========================  ======================  ======================  ======================
verdict                     FAIL, 27 pass           FAIL, 27 pass           PASS, 29 pass
setup, func, SS             +10.4 ps                +11.8 ps                +11.8 ps
hold, func, SS / TT / FF    -5.4 ps / met / met     +17.7 / +15.3 / +3.7    +17.7 / +15.3 / +3.7
                                                    ps                      ps
hold, shift, SS / TT / FF   -5.4 ps / met / met     +17.7 / +15.3 / +3.7    +17.7 / +15.3 / +3.7
                                                    ps                      ps
slew over 0.32 ns,          62 / 58 / 83 pins       none                    none
SS / TT / FF
routing, drc                pass                    one M4 spacing place    pass
IR drop, VDD / VSS          1.94% / 2.12%           1.94% / 2.12%           1.94% / 2.12%
power, workload             278.77 mW               279.12 mW               279.12 mW
cells, area                 33,238, 5,073.2 um2     34,468, 5,242.0 um2     34,468, 5,242.0 um2
wire length                 412,150 um              416,573 um              416,572 um
==========================  ======================  ======================  ======================

The worst setup path at SS (``timing/func/SS/setup.rpt``, lines
shortened) is the host stream's ready input into its stall register, whose
budget counts from the reference register's clock:

.. code-block:: text

   Startpoint: host_tready (input port clocked by clk)
   Endpoint: host_stall_reg (rising edge-triggered flip-flop clocked by clk)
               0.0156    0.0007    0.5374 ^ g_egress[2].u_stage_fifo.out_data[127]_reg/CLK
               0.0924    0.0260    1.4014 ^ host_stall_reg/D (SDFHx1_ASAP7_75t_L)
                                   1.4014   data arrival time
               0.0196    0.0022    1.4791 ^ host_stall_reg/CLK (SDFHx1_ASAP7_75t_L)
                        -0.0360    1.4131   library setup time
                                   0.0118   slack (MET)

The worst hold path at FF (``timing/func/FF/hold.rpt``) is a spine
station's output register into its staging FIFO's SRAM, whose typical-only
view carries a 50 ps hold time:

.. code-block:: text

   Startpoint: g_egress[3].u_spine_station.out_data[27]_reg
   Endpoint: g_egress[3].u_stage_fifo.u_memory.u_macro
               0.0096    0.0005    0.3117 ^ g_egress[3].u_spine_station.out_data[27]_reg/CLK
                                   0.3850   data arrival time
                         0.0500    0.3813   library hold time
                                   0.0037   slack (MET)

The clock figures of the ECO's last extraction (``reports/eco.clock.rpt``,
SS): 6,430 top flops on ``clk`` from 503.9 to 568.6 ps (mean 535.8 ps), 92
on ``axil_clk`` from 472.2 to 577.3 ps, the SRAM clock pins from 488.6 to
514.5 ps and the partition clock pins from 237.7 to 241.9 ps.

3. Own checks
===============================================================================

==========================================  ======================  ======================
Check                                       top_route_15            top_route_16
                                            (metrics15)             (metrics17)
==========================================  ======================  ======================
flat setup, func, SS                        -4.6 ps (2)             +17.6 ps
flat hold, func, SS / FF                    -17.1 (35) / +3.8 ps    +4.9 / +3.7 ps
flat hold, shift, SS / FF                   -17.1 (35) / +3.8 ps    +4.9 / +3.7 ps
flat setup, shift, SS                       met                     +825.0 ps
clk insertion, SS                           562.7 ps                568.7 ps
clk skew, SS / FF                           91.2 / 67.2 ps          92.1 / 68.0 ps
axil_clk insertion, skew at SS / FF         580.5 ps, 95.9 / 54.7   577.4 ps, 95.9 / 54.8
                                            ps                      ps
flops behind clock gates, top               93.16%                  93.16%
SLVT share, top                             0.00%                   0.00%
==========================================  ======================  ======================

Every flat check passes on ``top_route_16``, with each copy's SPEF;
``metrics16``, before the route fix, read the same but for 0.1 ps on the
clock figures. The
scan path into the spine station that missed by 17.1 ps, and the partition
outputs into the gap log, now pass after the second round's 20 ps hold
margin, and the host outputs pass setup since the setup sessions read
their budget 15 ps tighter.

``make metrics-idle-power`` (``idle_power_6``), with the idle window of
the RTL run of ``top_signoff_10`` (the RTL is unchanged), simulated the
routed netlist, which the route fix does not change, and read the
route-fixed parasitics: 11.520 mW of idle standard-cell power against
94.200 mW at full load at SS, 12.23% against the limit of 15%, and 4.77% at
TT; 98.55% of driver pins are annotated in both runs.

4. Hand-off and scan
===============================================================================

``make scan-flush-top`` (``scan16``) shifted all nine chains of the final
netlist with no mismatch: chains 0 to 7 hold 5,160 to 5,200 flops and chain
8 holds 92, 41,518 scan flops in all. ``make handoff-top
HANDOFF_TOP_RUN=top_route_16`` on a clean checkout at 91eb11d and ``make
handoff-check-manifest handoff-check-top`` made and read back the top's
set: 21 files of both levels match the manifest; LEF, Liberty at three
corners, netlist (34,477 instances, 6,522 scan flops), SPEF, GDS, both
SDCs and the pin file pass.
