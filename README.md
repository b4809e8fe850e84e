# Subscription fan-out engine

The subscription fan-out engine (`sfe`) is the 256-consumer fan-out block of a market-data network interface card. It takes normalized 128-bit events on one AXI4-Stream port and delivers a copy of each event to every consumer subscribed to its instrument, on four 128-bit AXI4-Stream egress ports. It is built in ASAP7 at 1.0625 GHz (941.176 ps at SS, 0.63 V, 100 C) as eight copies of one hardened partition (`sfe_partition`, 32 consumers and five 256x128 SRAMs each) under a top level that decodes in-band configuration, broadcasts events over a credit-controlled bus, merges the partitions onto the egress ports and holds the test access port.

![The routed top: eight partitions in two rows with their SRAMs, the spine between them with the keep-out, and the M7 straps](runs/sfe_routed.png)

Neither level is signed off. The partition passes every sign-off check but its IR drop, which misses by 0.013 points in the steady window that the power checks now use. The top is routed with no router violation, and its closing ECO, which stopped in its detailed route, is the open stage before its whole sign-off. The figures below are those of the commit that holds this file, and each names its run in `runs/README.rst`.

## Targets and results

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF FAIL on ir alone, 28 checks pass; top: not signed off; T9 before its ECO passes 21 checks, DRC and LVS among them, and fails electrical, slack and levels | P10, T10 |
| Setup at SS, 941.176 ps, 28 ps uncertainty, 5% OCV | met in every mode | partition: +10.2 ps; top: met at every corner in every mode, +69.0 ps in the flow's final report | P10, T9, T10 |
| Hold at FF, 8 ps uncertainty | met in every mode | partition: +4.8 ps; top: -9.0 ps on 42 scan-in endpoints before the ECO | P10, T10 |
| Flat timing across both levels | met at SS and FF in every mode | setup +10.2 ps at SS; hold -0.6 ps at SS and -15.3 ps at FF, against -19.0 and -34.2 ps for T7 | `make flat-timing`, T10 and P10 |
| Ingress 380 ps, egress 470 ps | port budgets | in the SDC of each mode, through `at_mean_arrival` | `constraints/` |
| Partition utilization | 54% | 54.1% at placement, 58.8% routed | P1, P9 |
| Top channels | at most 12 um | 6.48 um | T9, `make top-check` |
| SLVT share | at most 35% per level | partition 6.7%, top 2.3% | `make slvt`, P10, T9 |
| Static IR drop inside a partition | 0.6% at power-virus power | 0.613% (4.29 mV) on VDD in the steady window, 0.438% in the ring fill | P10, P9 |
| Static IR drop of the top alone | its 1.8% share | 1.23% on VDD and 1.37% on VSS, against 2.38% in T7 | T9 |
| Combined IR drop | 3% at 1.25 times power-virus power | 2.04% on VDD and 2.45% on VSS, each instance at its higher drop of the two windows, against 3.57% and 2.96% for T7 | `make ir-map`, T9 and P10 |
| Power on the power virus, steady window | within the limits | partition 40.65 mW, top 355.9 mW | P10, T9 |
| SRAM power on the power virus | 20 to 21 mW per partition | 20.22 mW in the ring fill | P9 |
| Egress throughput | 4 copies per cycle | 4.00 | P10, `+test=workload` |
| Evenly spread 32-copy event | 8 cycles | 8, also with the drain reading | P10, `+test=throughput` |
| Port to first bank write | at most 7 cycles | 7, measured in every bench run at both levels | P10, `first_write_cycles` |
| Pick-and-clear loop | one cycle | 1, measured in every bench run at both levels | P10, `pick_loop_cycles` |
| BIST on the final netlist | passes | passes on the synthesized and routed partition netlists, with a fault found in every partition; all 19 gate-level runs pass on the routed top | P10, T10 (gatesim) |
| Scan shift | every chain | 4 partition chains and 36 top chains flushed, on the netlists of P10 and of T9 before its ECO | `make scan-flush` |
| Partition size | about 22,000 cells | 25,737 after synthesis, 34,341 placed | P10, `make cell-breakdown` |
| Top size | about 16,000 cells of its own | 24,355 after synthesis, 35,074 routed, 2,962 of them hold buffers | T9, `make cell-breakdown` |
| Mutants | 26 of 30 and 14 of 20 | partition 30 of 30 and 20 of 20; top 30 of 30 and 19 of 20, one survivor that no port can reach | P10, `.ci/run` |
| CI | about 20 minutes | 862 s in a clean clone with an empty HOME | `.ci/run` |

## Status

The RTL of both levels, the reference model and the self-checking testbench are complete at full size, with four replication lanes. The bench passes all nine runs at both levels and measures the fixed latencies in each, the partition's gate-level runs pass on its synthesized and routed netlists, and the mutant and coverage bars are met.

The partition was rebuilt from RTL in P10 and gave P9's database again. Its sign-off passes equivalence, DRC, LVS, routing, the grid, power, slack in every mode and corner, gate-level simulation and mutants. Its IR drop fails at 0.613% against 0.6%, because the steady window, which draws 33% more power than the ring fill, is now the window that the power checks use. Curing it needs a denser M6 or M7 grid in the partition, which is a new partition run from its floorplan.

The top was rebuilt in T9 with a power grid that keeps its straps off the partition pins and a 5 um M8 and M9 mesh, and with a scripted clock distribution that clocks its registers within 36 ps of each other at SS against about 380 ps before. It routed with no violation, and its own IR drop fell from 2.38% to 1.37%. Its sign-off before the closing ECO (T10) passes equivalence, DRC, LVS, routing, clocks, the grid, crossings, constraints, IR, power, mutants and all gate-level runs, and fails on slew after routing, two unbuffered scan outputs and 9 ps of hold on scan inputs, which the closing ECO repairs. That ECO stopped twice in its detailed route, once on a pin left without an access point and once at 26,660 violations after rerouting that pin's scan_en branch, so the top has no closing ECO yet and no sign-off on a final database.

The top carries 2,962 hold buffers, not well below the 3,162 of T6 as planned. Most sit on the ingress paths, where the input delays count from a register about 960 ps down the clock tree and the derates act on both clock paths without a common part, and at the mergers, which take the partitions' drain outputs. A shorter tree, with the clock pin nearer the spine's middle, would cut both. Every open item is listed in `signoff/pending`.

Both levels are above their planned cell counts, the partition mostly by hold buffers on the scan and SRAM inputs and the top by its flow-control buffers, whose depths follow from their loops, and by its hold buffers. Both are below the ceilings of the specification's limits. Release 1.0 has not been made, since neither level passes sign-off.

Sign-off is the installed `signoff` command. The project's own scripts cover only what it does not measure: the scan flush, the four-state check after reset (`tests/xcheck/`), flat timing across the levels, the combined IR tile map, the SLVT share, the floorplan checks and the cell breakdown.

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
| `make top-final` | the top's clock tree, routing and final report, against views of the routed partition |
| `make top-eco` | the top's closing ECO on its routed database (`flow/sfe/eco.tcl`) |
| `make top-stream` | the top's nets renamed apart from its instances and its GDS with the partitions merged in, which sign-off reads |
| `make top-clock-figures` | insertion delay of the top's registers and the partitions' clock pins at SS and FF |
| `make cell-breakdown` | each level's cells by class, against the planned counts |
| `make handoff`, `make handoff-check` | the views for chip integration, built from the final databases and read back |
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
