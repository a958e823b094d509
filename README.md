# Cataract-ARB

Cataract-ARB is the message-level A/B line arbiter of a feed-handler NIC. It
takes four exchange feeds, each on two redundant lines that batch the same
messages differently, emits every message exactly once and in sequence order,
and merges the feeds into one 512-bit AXI4-Stream to the host DMA. It is
built in ASAP7 at 1.0 GHz as one feed partition (`arb_feed`), hardened once
and placed four times, and a top level (`arb_top`), with 29 SRAM macros in
all.

![Routed top](runs/arb_top_routed.png)

The routed top of `top_route_11` (commit c3141ac): the four partitions in two rows, the spine
between them with the line stations at the west edge, the staging FIFO SRAMs
and the host merge in the east strip, and the plain channel between the
columns with the south pins' buffers at its foot.

## Targets and results

The targets of the statement of work are compared below with what has been
measured. Timing is at the slow corner (SS, setup) and the fast corner (FF,
hold) with 5% derates. Every SRAM has a typical view only, timed with a 10%
derate, so figures that rest on it are estimates. Each run is listed in
`runs/runs.rst` with the commit of the sources it read.

| Target | Limit | Measured | Run and commit |
|---|---|---|---|
| messages resolved per cycle, workload | at least 0.95 | 0.9836 | bench `test=workload` in `feed_signoff_7`, 94d74a2, and `top_signoff_6`, 5d6a14b |
| keep-up ratio (resolved over offered) | at least 0.999 | 1.000 | same |
| resolution with both queues full | at least 0.999 | 1.00 | bench `test=drain`, same |
| latency, last line word to first host word | 22 cycles | 12 cycles | bench `test=workload`, same |
| line and branch coverage | at least 90% | 99.9% and 99.3% (partition), 99.1% and 98.4% (top) | `feed_signoff_7`, `top_signoff_6` |
| mutants caught | 26 of 30 | 26 of 30 (86.7%) at each level | `feed_signoff_7`, `top_signoff_6` |
| partition sign-off | SIGNOFF PASS | 25 checks pass, electrical among them; fails clocks (port skew 50.87 ps against 50 ps at SS on 14 port registers) and ir (0.539% against 0.5%) | `feed_signoff_7`, 94d74a2 |
| partition setup and hold, routed (sign-off) | WNS at least 0 | +17.2 ps (SS), +3.0 ps (FF) | `feed_signoff_7`, 94d74a2 |
| partition die | at most 25,900 um2 | 25,627 um2 (160.06 x 160.11 um) | `feed_signoff_7` |
| partition cells | 92,000 ceiling (46,000 planned) | 45,806 in synthesis, 51,771 routed with 5,113 hold buffers and 557 fanout buffers | `feed_signoff_7`, `feed_route_6` |
| partition clock, pin to registers | at most 330 ps (SS) | 202.9 to 313.5 ps (slow view) | `feed_route_6` |
| partition clock-pin slew | at most 60 ps at TT | passes | `feed_signoff_7` |
| partition power, workload | | 54.97 mW | `feed_signoff_7` |
| IR drop, partition | at most 0.5% | 0.539% on VDD (3.77 mV), 0.455% on VSS | `feed_signoff_7` |
| partition utilization | 54% at the start | 54.01% at the start, 61.37% as built | `make metrics-utilization` on `feed_route_6` |
| SLVT share | at most 28% at each level | 7.86% (partition), 0.00% (top) | `make metrics-vt` on `feed_route_6`, `top_route_10` |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass, crossings, equiv, rtl, clocks, routing, drc, lvs and ir among them; open on slack, electrical and levels, each on its pending row | `top_signoff_7`, c3141ac |
| top setup and hold, routed (sign-off) | WNS at least 0 | setup -52.5 ps (SS, 9 endpoints, one clock gate's enable from host_tready); hold -21.6 ps (SS, 84 endpoints), -15.4 ps (FF, 17) in func, -35.8 ps (SS) in shift | `top_signoff_7`, c3141ac |
| top die | at most 139,500 um2 | 137,924 um2 (373.14 x 369.63 um) | `top_signoff_7` |
| top's own cells | 38,000 ceiling (19,000 planned) | 18,886 in synthesis, 30,840 routed with hold, repair and clock delay buffers | `top_route_10` |
| top power, workload | | 279.74 mW (both levels) | `top_signoff_7` |
| clock insertion, clk pin to any register or SRAM | at most 600 ps (710 ps for axil_clk) | 660.4 ps (clk) and 678.1 ps (axil_clk) at SS, flat | `make metrics` on `top_route_10` |
| clock spread across both levels | at most 100 ps | clk 100.6 ps (SS) and 88.5 ps (FF); axil_clk 101.9 ps (SS) and 60.4 ps (FF), flat | `make metrics` on `top_route_10` |
| flat setup and hold across both levels | WNS at least 0 | setup -51.9 ps (SS); hold -29.3 ps (SS) and -12.6 ps (FF) in func, -39.2 ps (SS) in shift | `make metrics` on `top_route_10` |
| partition views against the routed partition | | optimistic by up to 43.3 ps (setup, SS) and 25.3 ps (hold, FF) | `view_error_2` |
| IR drop, both levels | 2.5% and 0.5%, 3% together | 2.123% (top) + 0.539% (partition) = 2.662% | `top_signoff_6`, `feed_signoff_7` |
| idle power against full load | at most 15% at SS | 12.07% at SS (11.470 mW against 95.000 mW), 4.67% at TT | `idle_power_4` on `top_route_10`, 5d6a14b |
| flops behind clock gates | at least 90% | 99.95% (partition), 93.89% (top) | `make metrics` on `feed_route_6`, `top_route_10` |

## Status

The design is not signed off, and release 1.0 has not been made. The RTL
of both levels is frozen at commit `2bc369d` (design plan, 'RTL freeze'),
passes its testbench and has 99% line coverage at both levels.

The partition (`feed_route_6`) has a designed clock tree, scan chains
stitched by clock leaf, and a fanout bound of 32 before its repair stage,
which removed the 118-load net whose slew failed electrical. Its sign-off
run `feed_signoff_7` passes 25 checks, electrical, routing, drc, lvs, slack
and mutants among them, and fails two by a hair: the port registers' clock
skew (50.87 ps against 50 ps at SS) and the static VDD drop (0.539% against
0.5%), both new with the repair stage's new placement on an unchanged tree.

The top (`top_route_10`) was routed on that partition with a tree whose
flops are delayed to the latest one and whose SRAM clocks lead the flops,
which took the global-route hold repair from an hour unfinished to about
25 minutes. Its sign-off run `top_signoff_6` passed 23 checks; equiv and
rtl now prove the whole netlist. With the scan crossing into the
partitions listed and a second ECO hold session at SS (`top_route_11`), the
top's sign-off `top_signoff_7` reads SIGNOFF OPEN: 27 checks pass, and
every miss is on its pending row: slack (setup -52.5 ps on one clock gate's
enable, hold -21.6 ps at SS), electrical (107 slew pins at SS) and levels.
The own checks were run on `top_route_10`.

## Documents

| Document | Content |
|---|---|
| `doc/interface.rst` | ports, packet and record formats, arbitration, registers, resets |
| `doc/plan.rst` | structure, throughput, tolerances, latency, clocks, floorplan, power, scan, sizes, protocol models |
| `doc/design_review.rst` | review findings, fixes and the runs that cover them |
| `doc/integration.rst` | hand-off set, ports and budgets, clocks, resets, scan, supplies, open items for the chip |
| `tests/cases/README.rst` | the testbench's case files |
| `runs/runs.rst` | every run that decided something, with its record |

## Tools

The project needs the tools of the chip machine on its PATH: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Yosys with read_slang,
Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`),
and the sign-off command `signoff`, which judges every level and whose
verdict alone signs a level off. `make model` also needs rumur (Debian
package `rumur`).

The project's own checks cover the targets that `signoff` does not measure
(`make metrics`, `scripts/metrics/README.rst`): flat timing across both
levels, clock skew and insertion across both levels, clock gating, SLVT
share, idle power at SS and TT, IR drop of both levels together, partition
utilization and latency; and the scan flush of every chain and a four-state
reset simulation (`make scan-checks`). Each of them is shown failing on a bad
input by `make metrics-selftest` and the `-broken` targets.

## Use

| Command | Purpose |
|---|---|
| `make test` | the CI checks: lock, design, testbench, coverage and mutants of both levels, the partition flow through global placement, early sign-off of both levels, and the floorplan check (the test command) |
| `make signoff` | both levels to GDS, the whole `signoff run` of each, the project's own checks (`make metrics`) and the scan and four-state simulations (`make scan-checks`), outside CI |
| `make feed-views` | the partition to GDS and its timing views |
| `make top-gds` | the top to GDS, with the partition built first |
| `make handoff` | the hand-off set of both levels in `build/handoff`, with `make handoff-check` to read it back |
| `make metrics-selftest` | each own check on a bad input, which must fail |
| `make model` | the Murphi protocol models, outside CI |

## Open items

Each open item of the sign-off stands in `signoff/pending`. Beyond those:

- The host merge's output clock gate takes `host_tready` in its enable. The
  input comes 550 ps after the flops' mean clock, and the gate heads a
  subtree that spans the east edge, so its check misses by about 51 ps in
  sign-off. Repair of the enable logic and copies of the gate at its leaves
  (-26.7 ps, `top_trial_14`, `flow/arb_top/late_gates.tcl`, outside the
  flow) did not close it. The enable must be taken off `host_tready` in the
  RTL.
- Extracted, the top's clock arrives about 60 ps later than the tree stage
  estimates, and the insertion starts with a 157.7 ps root buffer
  stage at the channel's foot. Insertion reads 660.4 ps against 600 ps and
  the skew 100.6 ps at SS, since the partition's own sinks spread over
  about 100 ps (the SRAMs are led on purpose).
- The top's ECO repairs hold at FF and then at SS, but each session works
  on buffers whose nets the one before placed and did not route, so
  sign-off still finds hold misses (-21.6 ps at SS on 84 endpoints, line
  inputs whose minimum delay counts from the mean clock, and the AXI4-Lite
  inputs in shift mode), and the slew session misses the same nets.
- The partition's timing views leave out the constraints' 5% derates and
  are optimistic by up to 43.3 ps. The top's repair covers the inputs'
  setup share by clock uncertainty at the partitions' clock pins. The hold
  error (up to 25.3 ps at FF) and the outputs' error are not covered.
- The partition holds 5,113 hold buffers (13,528 before chains were
  stitched by clock leaf). The goal of well under 3,000 is not met.
- The top ECO's routing session routes the whole top again, since routing
  only the touched nets ended on signal 11 (`top_trial_7`).
- Release 1.0 waits for both levels to be signed off. `make handoff` and
  its read-back were run on `feed_route_6` and `top_route_10`.
- The interface specification says that a load of E stalls resolution two
  cycles, and the RTL takes three. The testbench allows three.
- Four mutants survive at each level; at the top, the gap log's handshake
  in feed 0 (an event is accepted a cycle later and never lost), feed 2's
  root gate held open (power only), a reset write address in feed 0's
  egress (rewritten on the first edge after reset) and feed 2's
  `heads_known` ignoring line A (moves a gap by a few cycles, inside the
  bench's allowance).
- A true gap at full load in a single-unit feed costs the messages that
  arrive once the queues are full (design plan, 'True gaps at full load').
- Two counterexamples of the protocol models (the free pointer in emission
  order, and a matching descriptor written behind a finished search pass)
  are not yet repeated by the testbench.
