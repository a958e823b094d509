# Cataract-ARB

Cataract-ARB is the message-level A/B line arbiter of a feed-handler NIC. It
takes four exchange feeds, each on two redundant lines, emits every message
exactly once and in sequence order, and merges the feeds into one 512-bit
AXI4-Stream to the host DMA. It is built in ASAP7 at 1.0 GHz as one feed
partition (`arb_feed`), hardened once and placed four times, and a top level
(`arb_top`) with 29 SRAM macros in all.

The specification is in `doc/interface.rst` (ports, formats, registers) and
`doc/plan.rst` (structure, floorplan, clocking, derived budgets). The review
table is `doc/design_review.rst`.

## Status

Work in progress: the design is not signed off.

## Tools

The project needs the tools of the chip machine on its PATH: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Yosys with read_slang,
Verilator, and the sign-off command `signoff`, which judges every level.
`make model` also needs rumur (Debian package `rumur`).

## Use

| Command       | Purpose                                                  |
|---------------|----------------------------------------------------------|
| `make test`   | the CI checks (the test command)                         |
| `make model`  | the Murphi protocol models, outside CI                   |
| `make`        | every level through its latest stage                     |
