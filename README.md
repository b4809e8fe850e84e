# Subscription fan-out engine

The subscription fan-out engine (`sfe`) is the 256-consumer fan-out block of a market-data network interface card. It takes normalized 128-bit events on one AXI4-Stream port and delivers a copy of each event to every consumer subscribed to its instrument, on four 128-bit AXI4-Stream egress ports. It is built in ASAP7 at 1.0625 GHz (941.176 ps at SS, 0.63 V, 100 C) as eight copies of one hardened partition (`sfe_partition`, 32 consumers and five 256x128 SRAMs each) under a top level that decodes in-band configuration, broadcasts events over a credit-controlled bus, merges the partitions onto the egress ports and holds the test access port.

![The placed top level: eight partitions in two rows about the spine, with the keep-out a third of the way from the west edge](runs/sfe_placed.png)

The design is not signed off. The status below is that of the commit that holds this file.

## Targets and results

RESULTS_TABLE

## Status

STATUS_TEXT

## Building

The project needs these tools, all installed on the build machine and used where they lie:

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off; only `SIGNOFF PASS` counts as signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang` | synthesis, floorplan, placement, clock tree, routing |
| Verilator | the testbench, as `signoff` runs it |
| Icarus Verilog | the four-state check after reset |
| KLayout | GDS and layout pictures |

| Command | Result |
|---|---|
| `.ci/run` | the test command: bench, coverage and mutants at the top, bench at the partition, the four-state check, the partition through global placement with its floorplan check, and `signoff run --early` at both levels |
| `make bench` | the bench alone, through `signoff` |
| `make partition-final` | the partition from RTL to GDS |
| `make partition-abstract` | the partition's LEF and one Liberty view per corner, each written in a session of its own |
| `make top-place` | the top from RTL to placement, from the partition's views |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` at each level and the project's own scripts |

`build/` holds every result and is never committed. A stage is rebuilt when the content of its inputs changes, as recorded by `flow/lib/stage.tcl`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the reference model, the self-checking testbench and the SRAM model used in simulation |
| `constraints/` | SDC for each level and mode (`func`, `shift`, `bist`) |
| `flow/` | the flow library (`flow/lib/`) and the setup, floorplan, grid, clock and ECO scripts of each level |
| `signoff/` | the sign-off configurations, the specification's limits and the pending list |
| `scripts/`, `tests/` | the project's own checks, their test inputs (`tests/cases/`) and the CI script |
| `doc/` | the specification, interface, design review and integration notes |
| `runs/` | the run table, run records, layout pictures and report excerpts |
