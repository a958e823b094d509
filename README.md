# Cataract-ARB

Cataract-ARB is the message-level A/B line arbiter of a feed-handler NIC. It
takes four exchange feeds, each on two redundant lines that batch the same
messages differently, emits every message exactly once and in sequence order,
and merges the feeds into one 512-bit AXI4-Stream to the host DMA. It is
built in ASAP7 at 1.0 GHz as one feed partition (`arb_feed`), hardened once
and placed four times, and a top level (`arb_top`), with 29 SRAM macros in
all.

![Routed top](runs/arb_top_routed.png)

The routed top of `top_route_24` (commit ae0a262, `release_build_9`): the four
partitions in two rows, the spine
between them with the line stations at the west edge, the staging FIFO SRAMs
and the host merge in the east strip, the plain channel between the north
partitions, and the channel between the south partitions, whose rows hold
the south pins' buffers at its foot and repeaters and hold buffers above.

## Targets and results

The targets of the statement of work are compared below with what has been
measured. Timing is at the slow corner (SS, setup) and the fast corner (FF,
hold) with 5% derates. Every SRAM has a typical view only, timed with a 10%
derate, so figures that rest on it are estimates. Each run is listed in
`runs/runs.rst` with the commit of the sources it read.

The RTL was repaired after release 1.0 (see 'Status'). The repaired design
is not signed off. Its latest rebuild, `release_build_12` (one `make
signoff SIGNOFF_FLAGS=--record` from a clean checkout at fb76443), failed
the partition's sign-off on routing, IR drop and the register check, and
its top reached GDS but not its sign-off, and misses flat timing. The partition's sign-off rows below
come from that run. The top and both-level rows come from `release_build_9`
(ae0a262), the last layout of both levels that finished, on the RTL before
the loss spans. Function figures are measured at the current commit.
Misses are marked.

| Target | Limit | Measured on the repaired RTL | Run and commit |
|---|---|---|---|
| messages resolved per cycle, workload | at least 0.95 | 0.9836 | bench `test=workload` in the function checks of both levels, CI rehearsal at ae0a262 |
| keep-up ratio (resolved over offered) | at least 0.999 | 1.000 | same |
| latency, last line word to first host word | 22 cycles | 12 cycles | same |
| one true gap at 18% of the line rate | the missing message alone | none lost, one gap event of count 1 | bench `test=gaps` (`true_gaps`), same |
| one true gap at half and at 70% of the line rate | the loss of the first wait alone | losses, gap events and pauses longer than the timeout stop after the first wait, at every position of the missing message, with messages missing on either line or on both among or before the losses of the wait (up to two on each line), with four such true gaps in one stream, and with two units in turn whose heads cross after the wait | bench `test=recovery` (`lost_runs`, `run_starts`), `test=skew` (`line_misses`), `test=drain` (`line_misses_both`), `test=blocks19` (`both_line_misses`), `test=stalls` (`repeated_line_misses`) and `test=malformed` (`unit_crossings`), same |
| line and branch coverage | at least 90% | 99.90% and 99.20% (partition), 99.18% and 98.54% (top) | function checks, CI rehearsal at 502db8e (`ci_rehearsal_cases`) |
| mutants caught | 26 of 30 | 26 of 30 and 19 of 20 in control logic (partition), 27 of 30 and 19 of 20 (top) | same |
| partition sign-off | SIGNOFF PASS | SIGNOFF FAIL (missed): 24 checks pass; `routing` (one corner spacing on M3), `ir` and `rtl` (639 registers unmatched) fail | `feed_signoff_21` on `feed_route_18`, fb76443 (`release_build_12`) |
| partition setup and hold, routed | WNS at least 0 | +0.42 ps (setup, SS), +0.77 ps (hold, FF), +28.4 ps (hold, SS) | `feed_signoff_21` |
| partition die | at most 27,200 um2 | 26,603.9 um2 (163.13 x 163.08 um) | `feed_signoff_21` |
| partition cells | 92,000 ceiling (46,000 planned) | 47,829 counted by the size check | `feed_signoff_21` |
| partition clock-pin slew | at most 60 ps at TT | 51.51 ps | `feed_signoff_21` |
| partition port registers of clk, spread from their mean | at most 50 ps | 35.7 ps at SS | `feed_signoff_21` |
| IR drop, partition | at most 0.5% | 0.763% (missed), in a strip 3 um wide east of line 1's first buffer SRAM | `feed_signoff_21` |
| partition utilization | 54% at the start | 54.03% at the start, 63.71% as built | `metrics23` (`release_build_9`) |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 checks pass, `levels` among them on the partition's passing verdict; five not applicable (among them `record`) | `top_signoff_20` on `top_route_24`, ae0a262 (`release_build_9`) |
| top setup and hold, routed | WNS at least 0 | +18.8 ps (setup, SS), +3.38 ps (hold, FF), +8.0 ps (hold, SS) | `top_signoff_20` |
| top die | at most 146,700 um2 | 139,169.7 um2 (374.87 x 371.25 um); 142,452 um2 (379.30 x 375.57 um) at the floorplan of `release_build_12` | `top_signoff_20` |
| top's own cells | 38,000 ceiling (19,000 planned) | 19,045 in synthesis, 34,837 placed | `top_signoff_20` |
| top clock-pin slew | at most 60 ps at TT | 26.14 ps | `top_signoff_20` |
| IR drop, top | at most 2.5% | 2.267% | `top_signoff_20` |
| power, workload | | 56.27 mW (partition), TT; 283.97 mW for both levels | `feed_signoff_21`; `top_signoff_20` |
| clock insertion, clk pin to any register or SRAM | at most 600 ps (710 ps for axil_clk) | 586.8 ps (clk) and 557.5 ps (axil_clk) at SS, flat | `metrics23` |
| clock spread across both levels | at most 100 ps | clk 90.1 ps at SS and 80.3 ps at FF; axil_clk 17.9 ps (SS) and 9.3 ps (FF) | `metrics23` |
| flat setup and hold across both levels | WNS at least 0 | setup +7.2 ps (SS); hold +8.0 ps (SS) and -8.0 ps (FF, TNS -137.9 ps, 47 endpoints, missed), from the top's line station registers into the parser input registers of `u_feed0` and `u_feed2`, in both modes | `metrics23` |
| IR drop, both levels | 3% together | 2.267% + 0.439% = 2.706% | `metrics23` |
| idle power against full load | at most 15% at SS | 12.84% at SS, 4.83% at TT | `metrics23` |
| flops behind clock gates | at least 90% | 99.96% (partition), 93.15% (top) | `metrics23` |
| SLVT share | at most 28% at each level | 9.57% (partition), 0.00% (top) | `metrics23` |
| no control output unknown after reset (four-state) | none | none on the RTL and on the routed netlists (20 control outputs known in 165 samples each); every chain of both levels flushes | `make scan-checks` in `release_build_9` |
| no output bit floating (four-state); scan outputs low in the RTL | none | none: 629 output bits driven in 224 samples (64 shifting) on the RTL and on the routed netlists; `scan_out` low in all 224 on the RTL | `make scan-checks` in `release_build_9` (`ports_netlist_1`); `make ports-rtl` in `ports_rtl_1` |

The figures of release 1.0 (commit 9c3c2f2), the last design signed off,
follow.

| Target | Limit | Measured | Run and commit |
|---|---|---|---|
| messages resolved per cycle, workload | at least 0.95 | 0.9836 | bench `test=workload` in `feed_signoff_7`, 94d74a2, and `top_signoff_6`, 5d6a14b |
| keep-up ratio (resolved over offered) | at least 0.999 | 1.000 | same |
| resolution with both queues full | at least 0.999 | 1.00 | bench `test=drain`, same |
| latency, last line word to first host word | 22 cycles | 12 cycles | bench `test=workload`, same |
| line and branch coverage | at least 90% | 99.9% and 99.3% (partition), 99.1% and 98.4% (top) | `feed_signoff_7`, `top_signoff_11` |
| mutants caught | 26 of 30 | 26 of 30 (partition) and 27 of 30 (top); 18 of 20 in control logic at each level | `so_feed_mut`, `so_top_mut`, f310d4c |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 checks pass, six not applicable; with the release bars, 29 pass | `feed_signoff_10`, e7b3c8c, and `release_build_2` (`--release`), 9c3c2f2 |
| partition setup and hold, routed (sign-off) | WNS at least 0 | +17.6 ps (setup, SS), +0.59 ps (hold, FF) | `feed_signoff_10`, e7b3c8c |
| partition die | at most 25,900 um2 | 25,627 um2 (160.06 x 160.11 um) | `feed_signoff_10` |
| partition cells | 92,000 ceiling (46,000 planned) | 41,752 counted by the sign-off size check, with 3,457 hold buffers and 560 fanout buffers from the repair stage | `feed_signoff_10`, `feed_route_8` |
| partition clock, pin to registers | at most 330 ps (SS) | 205.7 to 304.9 ps (slow view) | `feed_route_8` |
| partition clock-pin slew | at most 60 ps at TT | 57.69 ps | `feed_signoff_10` |
| partition power, workload | | 54.84 mW | `feed_signoff_10` |
| IR drop, partition | at most 0.5% | 0.41971% on VDD (2.94 mV), 0.38586% on VSS (2.70 mV) | `feed_signoff_10`, e7b3c8c |
| partition utilization | 54% at the start | 54.01% at the start, 61.27% as built | `make metrics-utilization` on `feed_route_8` (`metrics17`) |
| SLVT share | at most 28% at each level | 7.90% (partition), 0.00% (top) | `make metrics-vt` on `feed_route_8` and `top_route_16` (`metrics17`) |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 checks pass, five not applicable; with the release bars, 30 pass, four not applicable | `top_signoff_12`, 91eb11d (layout at d47878d), and `release_build_2` (`--release`), 9c3c2f2 |
| top setup and hold, routed (sign-off) | WNS at least 0 | setup +11.8 ps (SS); hold +17.7 ps (SS), +3.7 ps (FF), in both modes; output setup and shift hold at the AXI4-Lite inputs met | `top_signoff_12` |
| top die | at most 139,500 um2 | 137,924 um2 (373.14 x 369.63 um) | `top_signoff_12` |
| top's own cells | 38,000 ceiling (19,000 planned) | 19,011 in synthesis, 34,468 routed with hold, repair, scan-enable and clock delay buffers | `top_route_16`, `top_signoff_12` |
| top power, workload | | 279.12 mW (both levels) | `top_signoff_12` |
| clock insertion, clk pin to any register or SRAM | at most 600 ps (710 ps for axil_clk) | 568.7 ps (clk) and 577.4 ps (axil_clk) at SS, flat | `make metrics` on `top_route_16` (`metrics17`) |
| clock spread across both levels | at most 100 ps | clk 92.1 ps (SS) and 68.0 ps (FF); axil_clk 95.9 ps (SS) and 54.8 ps (FF), flat | `make metrics` on `top_route_16` (`metrics17`) |
| flat setup and hold across both levels | WNS at least 0 | setup +17.6 ps (SS); hold +4.9 ps (SS) and +3.7 ps (FF), in both modes | `make metrics` on `top_route_16` (`metrics17`) |
| partition views against the routed partition | | optimistic by up to 43.3 ps (setup, SS) and 25.3 ps (hold, FF) | `view_error_2` |
| IR drop, both levels | 2.5% and 0.5%, 3% together | 2.118% (top, VSS; VDD 1.937%) + 0.420% (partition, VDD) = 2.538% | `make metrics-ir` on `top_signoff_12` and `feed_release_1` (`metrics17`) |
| idle power against full load | at most 15% at SS | 12.23% at SS (11.520 mW against 94.200 mW), 4.77% at TT | `idle_power_6` on `top_route_16` with `feed_route_8`, d47878d |
| flops behind clock gates | at least 90% | 99.95% (partition), 93.16% (top) | `make metrics` on `feed_route_8` and `top_route_16` (`metrics17`) |

## Status

Three faults of the release 1.0 RTL were repaired after it, and two faults
of that repair after that (records `rtl_repair_1`, `lost_marks_1` and
`lost_marks_2`, design review rows C30 to C32, C37 and C45). The AXI4-Lite
slave's readies, valids and `axil_irq` are forced low in reset from gate
registers on `clk`, whose two-cycle paths to the outputs `make
proof-gates` proves. A response offered when a core reset alone arrives
stays offered until it is taken. `GAP_TIMEOUT` resets to 1,024. Each line
records its losses of a unit as spans between its stored messages: the open
span in registers, and each closed span as a mark on the stored message
that ends it. Every sequence in a span counts as lost on that line. A
closed span is read from the line's oldest queued message of the unit, at
the head or found by a search pass behind other units' messages, so a unit
skips a sequence that one line lost and the other lost or passed without
waiting for the timer, whatever either line never carried among or before
the losses and whatever units stand at the heads, while a sequence that
neither line carried outside every span waits for it (interface
specification, 'Gaps'; records `loss_spans_1` and `unit_crossings_1`). Each
fault has a test that fails on the RTL before its repair and passes after
it.

The repaired design is not signed off. The statement of work calls it
signed off only when one `make signoff` run from a clean checkout gives
SIGNOFF PASS at both levels and every own check passes on the same
databases. The last layout that passed sign-off at both levels and every
own check is that of release 1.0, at 9c3c2f2 (below). The last layout of
both levels that finished is that of `release_build_9`, at ae0a262. The
layout of the current RTL reached GDS at both levels, and its sign-off did
not finish. The rebuilds since release
1.0, each `make signoff SIGNOFF_FLAGS=--record` on a fresh clone with an
empty build folder, are recorded in `runs/` (records `release_build_7`,
`release_build_9` and `release_build_12`). The last two gave:

- `release_build_12` at fb76443, the current RTL and the top ECO's 16 ps of
  extra hold margin at the partition inputs (from 22:30 UTC): the
  partition's sign-off (`feed_signoff_21`) passed 24 checks, slack among
  them (setup +0.42 ps at SS, hold +0.77 ps at FF), and failed three.
  `routing` found one corner spacing on M3 that the detailed router had not
  reported. The partition flow's route fix stage (f27eae7) routes those
  nets again, and on a copy of this run's databases (`feed_fix_1`)
  sign-off's routing, slack and LVS checks then passed. `ir` read 0.763%
  against 0.5%, in a strip 3 um wide east of line 1's first buffer SRAM,
  where the grid needs the partition built again from its power grid.
  `rtl` left 639 registers unmatched behind three registers of the arbiter
  that found no partner, on a machine loaded with other checks, and passed
  on the same netlist run alone (`feed_rtl_2`). The top had ended its ECO
  (flow figures: setup -6.6 ps at SS, `clk` insertion 645.4 ps and spread
  123.5 ps across both levels, above the own checks' limits) and was in
  its final stage when the work landed. Flat timing on its final
  databases (`flat_trial_12`) missed hold at FF by 7.7 ps on 113 endpoints
  into `u_feed0`'s parser inputs, despite the ECO's extra hold margin
  there, and setup at SS by 26.5 ps on 4 endpoints from `host_tready`. Its
  sign-off, the scan and four-state simulations and the hand-off read-back
  were not run.
- `release_build_9` at ae0a262 (RTL before the loss spans, 218 min):
  SIGNOFF PASS for the partition (`feed_signoff_20`) and the top
  (`top_signoff_20`), and every own check (`metrics23`) but flat hold at
  FF, which missed by 8.0 ps on 47 endpoints from the top's line station
  registers into the parser inputs of `u_feed0` and `u_feed2`. The top
  ECO's extra hold margin at the partition inputs (record
  `flat_hold_margin_1`) gave +7.1 ps there on its databases, without the
  top's sign-off.

Release 1.0 is made at commit 9c3c2f2 (release notes, 'Release 1.0'). Both
levels are signed off with the release bars in `release_build_2`, `make
signoff SIGNOFF_FLAGS=--release` at that commit: SIGNOFF PASS for the
partition (29 checks pass) and for the top (30 checks pass, the lock and
the partition's verdict among them), every own check at status 0, the
hand-off set read back, every scan chain flushed and the four-state
simulation passing. The databases judged are those that `release_build_1`
rebuilt from an empty build folder at commit 5bee046 (3 h 54 min of
layout), bit for bit equal to `feed_route_8` and `top_route_16`; no layout
input had changed. Every figure of the release 1.0 table above was
measured again there and is unchanged. Its RTL holds the three faults
above.

The RTL of both levels was frozen at commit `2bc369d` (design plan, 'RTL
freeze'). Changes at the top followed, each on a sign-off report: the host
merge's output stage became a two-entry buffer (`60d777f`), and at
`0f1072f` the link stations' select flag and the host merge's read pointer
got one copy for each slice of the data that they select. The RTL passes
its testbench and has 99% line coverage at both levels.

The partition has a designed clock tree, scan chains stitched by clock
leaf, a fanout bound of 32, a strap pair at each rail end beside an SRAM,
and a repair stage that bypasses the tree's delay buffers while the flops
below them arrive more than 12 ps after the mean and then holds the tree's
BUFx24 clock buffers 2.5 um apart. Flops over 20 um from their leaf buffer
get a sibling leaf buffer for each quadrant around it, a builder delay
buffer ahead of a late gated branch is bypassed, a leaf more than 20 ps
ahead of the mean gets delay buffers whatever dummy load the builder hung
on it, and the spacing weighs the distance to a buffer's loads. The
global-route stage repairs hold with 15 ps more margin at the scan inputs'
first flops. In `feed_route_17` (`release_build_9`) its static drop is
0.439% and its port registers arrive within 39.9 ps of their mean at SS. The ECO stage
reads the SDC on the extracted
parasitics, mends the last hold misses by threshold swaps, and takes a
flop that launches a hold miss one threshold slower where its output keeps
20 ps of setup. A route fix stage then routes again, alone, the nets on
which sign-off found a rule violation that the router did not report
(`flow/arb_feed/route_fixes.tsv`). Its timing views are written one corner a session, each at
the latest clock slew that the top's trunk brings to a partition clock pin.

The top's tree places the forwarded clock's repeater, moves far flops to a
nearer leaf of their branch or gives them a sibling leaf buffer, puts delay
buffers on the early `axil_clk` branches, and balances the top's flops
against the partitions' views. Its ECO repairs setup at SS, hold at FF and
SS and in shift, and slew at SS and FF in two rounds with a full route
after each, and its route fix stage, whose list is empty, routes listed
nets again alone. The partition grid's halo keeps the top's M5 and M6
straps 1.08 um off the partitions' north and south edges. In
`top_route_24` every chain of both levels flushes (`make scan-checks`,
`release_build_9`).

Release 1.0's last top build is `top_route_16` on `feed_route_8`
(`top_signoff_12`, 29 checks passing at checkout 91eb11d; own checks
`metrics17` and `idle_power_6`).

## Documents

| Document | Content |
|---|---|
| `doc/interface.rst` | ports, packet and record formats, arbitration, registers, resets |
| `doc/plan.rst` | structure, throughput, tolerances, latency, clocks, floorplan, power, scan, sizes, protocol models |
| `doc/design_review.rst` | review findings, fixes and the runs that cover them |
| `doc/integration.rst` | hand-off set, ports and budgets, clocks, resets, scan, supplies, open items for the chip |
| `doc/release.rst` | release notes: release 1.0, what is signed off and open, and the repair after it |
| `tests/cases/README.rst` | the testbench's case files |
| `runs/runs.rst` | every run that decided something, with its record |

## Tools

The project needs the tools of the chip machine on its PATH: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Yosys with read_slang,
Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`),
SymbiYosys (`sby`) with Yices for the proof of the slave gates, and the
sign-off command `signoff`, which judges every level and whose
verdict alone signs a level off. `make model` also needs rumur (Debian
package `rumur`).

The project's own checks cover the targets that `signoff` does not measure
(`make metrics`, `scripts/metrics/README.rst`): flat timing across both
levels, clock skew and insertion across both levels, clock gating, SLVT
share, idle power at SS and TT, IR drop of both levels together, partition
utilization and latency; and the scan flush of every chain and a four-state
reset simulation and a four-state simulation that finds any output bit that
floats and, on the RTL, any scan output that does not read low (`make
scan-checks`). Each of them is shown failing on a bad input by `make
metrics-selftest` and the `-broken` targets; `make ports-float-broken` runs
the driven-output simulation on a copy of the RTL whose `scan_out[7:0]` is
left undriven, which a two-state bench reads as the 0 that the RTL gives.

## Use

| Command | Purpose |
|---|---|
| `make test` | the CI checks: lock, design, testbench, coverage and mutants of both levels, the partition flow through global placement, early sign-off of both levels, the floorplan check, the proof of the slave gates, and the driven-output simulation of the RTL (`make ports-rtl`) with its `-broken` run (the test command) |
| `make signoff` | both levels to GDS, the whole `signoff run` of each (`SIGNOFF_FLAGS=--release` applies the release bars, which compare the figures with `runs/signoff.csv`; `signoff` writes that record only in a run of its own, `SIGNOFF_FLAGS=--record`), the hand-off set with its read-back, the project's own checks (`make metrics`) and the scan and four-state simulations (`make scan-checks`), outside CI; independent steps run side by side, with logs in `build/logs/signoff_all` |
| `make feed-views` | the partition to GDS and its timing views |
| `make top-gds` | the top to GDS, with the partition built first |
| `make handoff` | the hand-off set of both levels in `build/handoff`, with `make handoff-check` to read it back |
| `make metrics-selftest` | each own check on a bad input, which must fail |
| `make proof-gates` | the proof of the two-cycle paths from the slave's gate registers, with `make proof-gates-broken` failing on a broken copy (both in CI) |
| `make model` | the Murphi protocol models, outside CI |

## Open items

The repaired design is not signed off (see 'Status'). What is open, and
what is close to its limit:

- The sign-off of the current RTL's layout has not finished
  (`release_build_12`). The next `make signoff` from a clean checkout, with
  the partition's route fix stage and mends for the drop, the top's clock
  tree and flat timing below, is the work that remains. The design is
  signed off only when that run passes at both levels with every own
  check.
- The partition's static drop is 0.763% against 0.5% in `feed_signoff_21`,
  on 36 points in a strip 3 um wide (x 126.9 to 129.7 um, y 92 to 118 um)
  east of line 1's first buffer SRAM, where line 0's buffer has clock leaf
  buffers. Its power hardly changed (56.27 against 56.01 mW), so the grid in
  that strip is the suspect. The die grew from 160.92 to 163.13 um, which
  moves the straps against the SRAMs. The cause was not read.
- Sign-off's routing check found one corner spacing on M3 in
  `feed_route_18` that the detailed router did not report. The route fix
  stage clears it (`feed_fix_1`), and the list in
  `flow/arb_feed/route_fixes.tsv` names nets of that layout, so a layout
  whose net names change needs its own list.
- Flat hold across both levels at FF misses by 7.7 ps on 113 endpoints on
  the current RTL (`flat_trial_12`), and flat setup at SS by 26.5 ps from
  `host_tready`. In `release_build_9` hold missed by 8.0 ps on 47
  endpoints (TNS -137.9 ps), from the top's line station registers into the parser input registers
  of `u_feed0` and `u_feed2`, in both modes, while both levels' sign-offs
  passed, the top's timing them through the partition's views. The top
  ECO's fast hold sessions now give the partition clock pins 16 ps more
  hold uncertainty, which gave +7.1 ps at FF on that run's databases
  (`flat_hold_margin_1`) with flat setup unchanged at +7.2 ps, but not on
  the layout of the current RTL (`signoff/pending`, `own_flat_timing`).
- The partition's slack is +0.42 ps of setup at SS and +0.77 ps of hold at
  FF (`feed_signoff_21`), and its die is 26,603.9 um2 against 27,200.
- The top's global route leaves an overflow after its repair beside the
  line ports on the west edge, where hold buffers stand in chains to the
  line-input registers of line stations 0 and 2, and the detailed router
  clears it (`top_route_22`: no marker). Why those inputs need such chains
  was not read.
- The register check's behaviour matching is bounded in time, and a loaded
  machine can end it before it has paired every register. 150 registers
  still need it: queue heads named after a port whose low bits the RTL
  leaves unused, the session word named after the parser's copy, and small
  groups in the parsers and the arbiter. It passed in `feed_signoff_17`,
  `feed_signoff_18` and `feed_signoff_19`, the first two beside the top's
  layout. In `feed_signoff_21`, on a machine loaded with two other checks
  and a CI run, the arbiter's `armed`, `write_valid` and
  `write_candidate_valid` found no partner, and 639 registers were left
  unmatched. The same netlist's check run alone passed (`feed_rtl_2`).
- Marks queued before a load of E or a disable of their unit are not used
  until that queue has been empty. The skip of a sequence passed on one
  line relies on each line carrying a unit's messages in increasing order
  (interface specification, 'Gaps').
- The testbench builds two units per feed, as the design does, so no case
  runs three to eight units. The reference model takes every arrival
  during a gap's expiry window as possibly lost, so it builds no span from
  a full wait's losses and accepts the design's skips as covering unseen
  records. The counter and pause checks of the loss cases catch a wait too
  many, and the model's own skip from a message behind the head is taken
  in no case (record `unit_crossings_1`).
- The cases of the loss records read counters at fixed cycles that follow
  from this design's queue timing, and `run_starts` reaches its target
  only with line A's miss exactly one past its full queue (record
  `lost_marks_2`).
- The eighth position of the missing message fails on the first repair
  (aaa91dc) with line B 8 cycles behind, and not with 9, in this
  testbench. The case file holds both lags (record `lost_marks_1`).

Beside these, what remains open or close to its limit from earlier builds:

- The top's tree balances at SS with delay buffers, which lose half their
  delay at FF, beside branches of long wire that keep theirs, so registers
  level at SS can stand 100 ps apart at FF (`top_trial_15`). Leaf buffers
  now stay where the builder put them and the tree stage's hold repair may
  use 30% of the cells, which met hold at that stage with 7,672 buffers. A
  tree with repeated upper levels, which would need far fewer, is not built.
- The `clk` spread across both levels passes at 93.4 ps at SS
  (`metrics20`), with little room: the partition's own sinks spread over
  about 100 ps at SS in its slow view (its SRAM clocks led on purpose), and
  the top's flops fit inside that span only since the far-sink rule took
  the long leaf wires off the latest of them.
- The south ports' nets up the channel between the south partitions get
  their repeaters from the top ECO's slew sessions, which move a repeater
  within 12 um of a row onto it: placement repair still puts only 23
  repeaters in the channel, and a wire-length bound at placement is not
  built. In those sessions repair_design judges the fixes that it tries
  without wire (EST-0027, on a database read with extracted parasitics),
  so the second pass on raised placement estimates is what mends the
  unrouted nets; the factors of 1.4 and 1.1 rest on two nets measured on
  `top_route_15`.
- The partition's timing views leave out the constraints' 5% derates and
  are optimistic by up to 43.3 ps. The top's repair covers the inputs'
  setup share by clock uncertainty at the partitions' clock pins, the
  ECO's hold sessions count the core inputs' minimum delay 12 ps early,
  and the second round's slow hold sessions repair to 20 ps, which covers
  the partition outputs' hold error. Flat hold now misses on partition
  outputs (see above). The views are written at the top's clock slew,
  and their derates are not corrected.
- The partition holds 3,613 hold buffers from its repair stages
  (`feed_route_11`; 3,457 in `feed_route_8`, 13,528 before chains were
  stitched by clock leaf). The goal of well under 3,000 is not met.
- The top ECO's routing sessions route the whole top again, since routing
  only the touched nets ended on signal 11 (`top_trial_7`). A full route
  moved one scan path's hold by 13.4 ps (`top_route_15`); the second
  round's 20 ps hold margin and the raised estimates cover that move on
  `top_route_16`, but do not remove it. The route fix stage routes the
  nets of `flow/arb_top/route_fixes.tsv` alone with every other wire kept.
  That list is written from a sign-off report and is now empty, since the
  layout changed; the list of `top_route_16` (one net, from
  `top_signoff_11`) is kept outside the build as
  `flow/arb_top/route_fixes_top_route_16.tsv` and ran at commit d47878d.
  `top_signoff_16` found no routing or DRC fault without it.
- `make signoff` rebuilds both levels from an empty build folder and
  judges them in one run. `release_build_7` built the partition in 66
  minutes and the top in 65 beside the partition's sign-off, and the top's
  sign-off, the hand-off set, the scan checks, idle power and the own
  checks ended 55 minutes after the top's GDS, 3 h 8 min in all.
  No such run has yet passed for the repaired RTL.
- A load of E costs resolution three cycles. The interface specification
  said two until release 1.0, and now states the frozen RTL's three, which
  the testbench holds as an upper bound (`test=drain`).
- Four mutants survive over all modules at the partition and three at the
  top, one in the partition's control logic and two in the top's
  (function checks of the CI rehearsal at 278b282). They are those of release 1.0 under new
  numbers, which were read one by one (`so_feed_mut`, `so_top_mut`), and
  none changes what the interface specification fixes at the pins. Some
  hold a root gate open (power only) or let it miss one edge, which delays
  a record by a cycle. One moves the partition's clock to the falling edge,
  so its outputs reach the top a cycle early, and the specification bounds
  those delays without fixing them. The others are equivalent at the pins
  (record `bench_mutants`). The survivors in the loss-mark logic got
  better tests (records `lost_marks_1` and `lost_marks_2`).
- The testbench checks latency against the 22-cycle limit only, so a
  register added on the path passes the bench. It measures 12 cycles, as
  the stage table of the design plan ('Latency') gives, and sign-off's
  record check holds that figure to 12 within 0.24 cycles at both levels
  (`release_build_2`), so such a register fails the record check of a
  whole sign-off run rather than the bench.
- The malformed run's overflow step (added after release 1.0) holds the
  rule that a message whose first words find a full buffer is lost even
  when space frees before its last byte. Its release time comes from trial
  runs (space frees about 60 cycles into the 184-cycle message), and the
  step does not check that by itself, so a change of the staging FIFO or
  egress depths can leave it unable to tell the rules apart (record
  `bench_mutants`, 'Overflow rule').
- A true gap at full load in a single-unit feed costs the messages that
  arrive once the queues are full (design plan, 'True gaps at full load').
