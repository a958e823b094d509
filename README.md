# Cataract-ARB

Cataract-ARB is the message-level A/B line arbiter of a feed-handler NIC. It
takes four exchange feeds, each on two redundant lines that batch the same
messages differently, emits every message exactly once and in sequence order,
and merges the feeds into one 512-bit AXI4-Stream to the host DMA. It is
built in ASAP7 at 1.0 GHz as one feed partition (`arb_feed`), hardened once
and placed four times, and a top level (`arb_top`), with 29 SRAM macros in
all.

![Placed feed partition](runs/arb_feed_placed.png)

The placed feed partition: the six SRAMs along the north edge (line A's
buffer banks and queue to the west, line B's to the east), the logic band
below them and all 488 signal pins on the south edge.

## Status

The design is not signed off. The RTL of both levels is complete at full
size and passes its testbench. The partition is placed on its floorplan at
1.0 GHz. The clock trees, routing, GDS and the whole sign-off run are not
done yet. Each figure below names its run in `runs/runs.rst`, which gives
the commit of the sources it read.

## Targets and results

The targets of the statement of work are compared below with what has been
measured so far. Timing is at the slow corner with 5% derates and ideal
clocks, so it is an estimate until the clock tree is built. Every SRAM has a
typical view only, timed with a 10% derate, so figures that rest on it are
estimates too.

| Target | Limit | Measured | Run |
|---|---|---|---|
| messages resolved per cycle, workload | at least 0.95 | 0.9836 | bench, `test=workload` |
| keep-up ratio (resolved over offered) | at least 0.999 | 1.000 | bench, `test=workload` |
| resolution with both queues full | at least 0.999 | 1.00 | bench, `test=drain` |
| latency, last line word to first host word | 22 cycles | 12 cycles | bench, `test=workload` |
| partition cells | 22,000 estimate, 44,000 ceiling | 45,745 at NUM_UNITS 2 | `feed_place_u2` |
| top's own cells | 12,000 estimate, 24,000 ceiling | 18,875 | `top_place_estimate` |
| top setup, placed with the partition views | WNS at least -50 ps | +86.5 ps, TNS 0 | `top_place_views` |
| partition setup, placed, 1.0 GHz | WNS at least -50 ps | +112.1 ps, TNS 0 | `feed_place_guards` |
| partition starting utilization | 54% | 54.0% | `feed_place_u2` |
| flops behind clock gates | at least 90% | 93.9% (top), 98% (partition, root gate aside) | synthesis |
| hold, skew, insertion, IR drop, idle power, SLVT share | see `doc/plan.rst` | not yet measured | |

The runs are recorded in `runs/runs.rst`.

## Documents

| Document | Content |
|---|---|
| `doc/interface.rst` | ports, packet and record formats, arbitration, registers, resets |
| `doc/plan.rst` | structure, throughput, tolerances, latency, clocks, floorplan, power, scan, protocol models |
| `doc/design_review.rst` | review findings, fixes and the runs that cover them |

## Tools

The project needs the tools of the chip machine on its PATH: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Yosys with read_slang,
Verilator, and the sign-off command `signoff`, which judges every level and
whose verdict alone signs a level off. `make model` also needs rumur (Debian
package `rumur`).

## Use

| Command | Purpose |
|---|---|
| `make test` | the CI checks: lock, design, testbench and mutants of both levels, the partition flow through global placement, early sign-off of both levels, and the floorplan check (the test command) |
| `make model` | the Murphi protocol models, outside CI |
| `make` | every level through its latest stage |
| `make feed-detail-place` | the partition through detailed placement |
| `make top-place` | the top through placement |

## Open items

Each open item of the sign-off stands in `signoff/pending`: so far the
mutant bars of both levels (18 and 24 of 30 caught, against 26, in the CI rehearsal of the landing commit). The whole
sign-off run has not been made at either level. Beyond those:

- No NUM_UNITS setting brings the partition near the 22,000-cell estimate:
  2 units give 43,137 cells at the first synthesis and 45,745 now.
- A true gap at full load in a single-unit feed costs the messages that
  arrive once the queues are full (`doc/plan.rst`, section 4.2).
- Two counterexamples of the protocol models (the free pointer in emission
  order, and a matching descriptor written behind a finished search pass)
  are not yet repeated by the testbench. The second was checked on the
  arbiter alone by a unit bench that is not part of the project.

