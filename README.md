# Subscription fan-out engine

The subscription fan-out engine (`sfe`) is the 256-consumer fan-out block of a market-data network interface card. It takes normalized 128-bit events on one AXI4-Stream port and delivers a copy of each event to every consumer subscribed to its instrument, on four 128-bit AXI4-Stream egress ports. It is built in ASAP7 at 1.0625 GHz (941.176 ps at SS, 0.63 V, 100 C) as eight copies of one hardened partition (`sfe_partition`, 32 consumers and five 256x128 SRAMs each) under a top level that decodes in-band configuration, broadcasts events over a credit-controlled bus, merges the partitions onto the egress ports and holds the test access port.

![The routed partition: four ring banks and the bitmap SRAM against the north edge, logic in the centre and two channels, pins on the south edge](runs/sfe_partition_routed.png)

The partition is signed off (SIGNOFF PASS). The top is not. The status below is that of the commit that holds this file.

## Targets and results

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF PASS, 29 checks; top: SIGNOFF FAIL, 15 checks pass | P9, T7 in `runs/` |
| Setup at SS, 941.176 ps, 28 ps uncertainty, 5% OCV | met in every mode | partition: +10.2 ps; top: -6.8 ps, one ingress endpoint | P9, T7 |
| Hold at FF, 8 ps uncertainty | met in every mode | partition: +4.8 ps; top: -22.5 ps at SS and -30.6 ps at FF, 27 endpoints | P9, T7 |
| Ingress 380 ps, egress 470 ps | port budgets | in the SDC of each mode, through `at_mean_arrival` | `constraints/` |
| Partition utilization | 54% | 54.1% at placement, 58.8% routed | P1, P9 |
| Top channels | at most 12 um | 6.48 um | T4, `make top-check` |
| SLVT share | at most 35% per level | partition 6.7%, top 2.5% | `make slvt`, P9, T6 |
| Static IR drop inside a partition | 0.6% at power-virus power | 0.438% (3.07 mV) | P9 |
| Combined IR drop | 3% at 1.25 times power-virus power | 2.85% on VDD and 2.21% on VSS, from the ring-fill window alone; the top alone drops 1.85% against its 1.8% share | `make ir-map`, T7 | `make ir-map` |
| SRAM power on the power virus | 20 to 21 mW per partition | 20.22 mW, total 30.5 mW | P9 |
| Egress throughput | 4 copies per cycle | 4.00 | `+test=workload` |
| Evenly spread 32-copy event | 8 cycles | 8, also with the drain reading | `+test=throughput` |
| Port to first bank write | at most 7 cycles | 7 by the pipeline's registers; the bench does not measure it | `doc/integration.rst` |
| BIST on the final netlist | passes | passes on the synthesized and routed partition netlists, with a fault found in every partition | P9 (gatesim) |
| Scan shift | every chain | 4 partition chains and 36 top chains flushed on the final netlists | `make scan-flush` |
| Partition size | about 22,000 cells | 25,737 after synthesis, 34,341 placed | P9 |
| Top size | about 16,000 cells of its own | 24,355 after synthesis, 35,122 routed; 214,163 logic cells over both levels | T7 |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 at the top, for two draws; 96.7% at the partition | `.ci/run`, P9 |

## Status

The RTL of both levels, the reference model and the self-checking testbench are complete at full size, with four replication lanes (three lanes gave a larger ring engine). The bench passes all nine runs at both levels, the partition's gate-level runs pass on its synthesized and routed netlists, and the mutant and coverage bars are met.

The partition is routed, closed by a scripted ECO on its routed database and signed off: its whole sign-off run passes every check, among them equivalence, DRC, LVS, routing, the power grid, IR drop, power, slack in every mode and corner, gate-level simulation and mutants. The top is placed, clock-tree built and routed to GDS against views of the partition, with the eight partitions merged into its layout (T6). Its first whole sign-off run (T7) fails. Its spine M5 straps cover some partition pins, which leaves 124 M5 shorts and spacing faults. It misses setup by 6.8 ps and hold by up to 30.6 ps, mostly where its clock tree, rooted at the west end of an 834 um spine, spreads the port registers over more than the port skew allows. It also has slew faults after routing, TAP port delays set against the wrong reference, unlisted crossings and constant outputs, and gate runs of the routed netlist that stop on an assertion. The next top run starts from a grid that keeps the straps off the partition pins and a tree that narrows the spread. Every open item is listed in `signoff/pending`.

Both levels are above their planned cell counts, the partition mostly by hold buffers on the scan and SRAM inputs and the top by its flow-control buffers, whose depths follow from their loops. Both are below the ceilings of the specification's limits.

Sign-off is the installed `signoff` command. The project's own scripts cover only what it does not measure: the scan flush, the four-state check after reset (`tests/xcheck/`), flat timing across the levels, the combined IR tile map, the SLVT share and the floorplan checks.

## RTL freeze

The RTL is frozen at commit `93e495f`, its last change, after the first full pass of both levels to GDS and sign-off. None of that pass's runs called for an RTL change: the partition closed by ECO, and the top's open items lie in its power grid, clock tree and routing. From here on an RTL change needs a reason from a report, a review finding or a failing test, named in its commit message.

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
| `make partition-final` | the partition from RTL to its routed database and GDS |
| `make partition-stream` | the partition's closing ECO on the routed database (`flow/sfe_partition/eco.tcl`) and the GDS that sign-off reads |
| `make partition-abstract` | the partition's LEF and one Liberty view per corner from the ECO's database, each written in a session of its own |
| `make top-place` | the top from RTL to placement, against views of the partition taken after its clock tree |
| `make top-final` | the top's clock tree, routing and GDS, against views of the routed partition, with the partition's GDS merged in |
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
