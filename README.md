# Subscription fan-out engine

The subscription fan-out engine (`sfe`) is the 256-consumer fan-out block of a market-data network interface card. It takes normalized 128-bit events on one AXI4-Stream port and delivers a copy of each event to every consumer subscribed to its instrument, on four 128-bit AXI4-Stream egress ports. It is built in ASAP7 at 1.0625 GHz (941.176 ps at SS, 0.63 V, 100 C) as eight copies of one hardened partition (`sfe_partition`, 32 consumers and five 256x128 SRAMs each) under a top level that decodes in-band configuration, broadcasts events over a credit-controlled bus, merges the partitions onto the egress ports and holds the test access port.

![The routed top of T25, whose layout T26 repeats: eight partitions in two rows with their SRAMs, the spine between them with the keep-out, and the M7 straps](runs/sfe_routed.png)

Both levels pass sign-off as the committed flow builds them. The release run R6 rebuilt them from RTL with `make -j2 signoff` in a clean clone of commit `2db0ff1` with an empty build folder. The partition (P19) and the top (T26) each give SIGNOFF PASS with 29 checks, and the partition passes `signoff run --release` as well. Flat timing across the two levels passes in every mode at SS and FF, with +10.4 ps of setup and +3.1 ps of hold, the four-state check and the SLVT share pass, and the cell breakdown fails, since the top holds 3,188 hold buffers against release 1.1's goal of 2,011. The floorplan checks, the scan flush and the IR map pass on R6 as well. The hand-off views were not built from R6, and were built and read back from T25, whose layout and sign-off figures T26 repeats. Release 1.1 is therefore not marked.

Release 1.0 is built from commit `4de57a4`. Its release run R1 gave SIGNOFF PASS at both levels (P11 and T17), passed every own script and `signoff run --release`, and built the hand-off views. The tables below give R6's figures, and each figure names its run in `runs/README.rst`.

## Targets and results

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF PASS, 29 checks, and `--release`; top: SIGNOFF PASS, 29 checks | P19, T26 |
| Setup at SS, 941.176 ps, 28 ps uncertainty, 5% OCV | met in every mode | partition +10.4 ps; top +25.5 ps | P19, T26 |
| Hold at FF, 8 ps uncertainty | met in every mode | partition +7.0 ps; top +3.1 ps | P19, T26 |
| Flat timing across both levels | met at SS and FF in every mode | setup +10.4 ps at SS; hold +23.4 ps at SS and +3.1 ps at FF, met | `make flat-timing`, R6 |
| Ingress 380 ps, egress 470 ps | port budgets | in the SDC of each mode, through `at_mean_arrival` | `constraints/` |
| Partition utilization | 54% | 54.0% at placement, 56.6% after the closing ECO | P19 |
| Top channels | at most 12 um | 6.48 um, 31 floorplan checks pass | T25, `make top-check` |
| SLVT share | at most 35% per level | partition 8.1%, top 2.4% | `make slvt`, R6 |
| Static IR drop inside a partition | 0.6% at power-virus power | 0.43% (3.03 mV) on VDD and 0.46% (3.21 mV) on VSS, steady window | P19 |
| Static IR drop of the top alone | its 1.8% share | 1.25% on VDD and 1.41% on VSS | T26 |
| Combined IR drop | 3% at 1.25 times power-virus power | 1.90% on VDD and 2.33% on VSS, each instance at its higher drop of the two windows | `make ir-map`, T25 and P17 |
| Power on the power virus, steady window | within the limits | partition 39.76 mW, top 347.9 mW | P19, T26 |
| SRAM power on the power virus | 20 to 21 mW per partition | 20.22 mW in the ring fill | P9 |
| Egress throughput | 4 copies per cycle | 4.00 | P19, T26, `+test=workload` |
| Evenly spread 32-copy event | 8 cycles | 8, also with the drain reading | P19, `+test=throughput` |
| Port to first bank write | at most 7 cycles | 7, measured in every bench run at both levels | P19, `first_write_cycles` |
| Pick-and-clear loop | one cycle | 1, measured in every bench run at both levels | P19, `pick_loop_cycles` |
| BIST on the final netlist | passes | passes on the synthesized and routed partition netlists and in all 18 gate-level runs of the routed top | P19, T26 (gatesim) |
| Scan shift | every chain | 4 partition chains and 36 top chains flushed, on the netlists of P17 and T25 | `make scan-flush`, R5 |
| Partition size | about 22,000 cells | 25,737 after synthesis, 27,990 placed | P19, `make cell-breakdown` |
| Top size | about 16,000 cells of its own | 24,355 after synthesis, 36,438 routed, 3,188 of them hold buffers | T26, `make cell-breakdown` |
| Mutants | 26 of 30 and 14 of 20 | partition 30 of 30 and 20 of 20; top 30 of 30 and 19 of 20, one survivor that no port can reach | P19, T26, M2 |
| CI | about 20 minutes | 6 of 6 steps passed in a clean clone of commit `d4aff15` with an empty HOME, on an idle machine, in 641 s, the longest step 375 s | `.ci/run` |

## Release 1.1

| Figure | Release 1.0 (P11, T17) or T19 | Target | Release run R6 |
|---|---|---|---|
| Partition hold buffers | 7,617 (P11) | at most 3,000 | 1,264, with 399 at scan inputs, none at SRAM inputs and 857 at data inputs (P19, equal to P18 and P17), met |
| Top hold buffers | 2,011 (T19), 3,319 in release 1.0 (T17) | at most 2,011, aiming at 1,500 | 3,188, at the mergers (1,440), the ingress registers (1,024) and egress (677) (T26), missed |
| Partition placed cells | 34,341 (P11) | reported | 27,990 (P19) |
| Top placed cells of its own | 36,312 (T19) | reported | 36,438 (T26) |
| Top port register skew at SS | 47.05 ps (T19) | at most 42 ps | 17.2 ps, the larger of the two clocks (T26), met |
| Setup at SS | partition +10.2 ps, top +21.4 ps, flat +10.2 ps (P11, T19) | no lower | partition +10.4 ps, top +25.5 ps (25.544 against 21.365), flat +10.4 ps (P19, T26), met |
| Setup at FF | not kept | reported | partition +405.8 ps, top +212.6 ps (P19, T26) |
| Hold at FF | partition +4.8 ps, top +2.2 ps, flat +2.2 ps (P11, T19) | no lower | partition +7.0 ps, top +3.1 ps (3.056 against 2.153), flat +3.1 ps in every mode (P19, T26), met |
| Hold at SS | flat +16.5 ps (T19) | reported | partition +24.4 ps, top +23.5 ps, flat +23.4 ps (P19, T26) |
| Power, steady window | partition 40.65 mW, top 356.3 mW (P11, T19) | before and after | partition 39.76 mW, top 347.9 mW. The partition's hold buffers draw 0.31 mW and the top's 0.51 mW, and the 6,353 that the partition no longer has drew about 1.5 mW by estimate (P18, T25, `make hold-power`) |
| Combined IR map | 1.96% VDD, 2.32% VSS (T19, P11) | no tile over 3% | 1.90% VDD over `partition1` and `partition3`, 2.33% VSS over `partition6`, the same tiles as before (T25, P17), met |

The goals of the table are in the sign-off configurations (slack at both levels and the top's port register skew) and in the project's scripts (`make cell-breakdown` and `make flat-timing`), so that a run that misses one fails.

## Status

The RTL of both levels, the reference model and the self-checking testbench are complete at full size, with four replication lanes. The bench passes all nine runs at both levels and measures the fixed latencies in each, the gate-level runs pass at both levels, and the mutant and coverage bars are met. A second bench at the top, `sfe_counter_tb`, reads drop counters just after their low bits wrap. Sign-off runs it only in its coverage and mutant checks, where both of its runs pass (M2). It was added after R6, so no gate-level run has used it yet.

The partition is signed off (P19). Its closing ECO extends the rows that end beside an SRAM's halo over the next M5 strap, which keeps the drop at 0.46% against 0.6%. P19, built in a clean clone, gives the same sign-off figures as the partitions of the release runs R3 to R5.

The top is signed off (T26). Its clock tree step clocks the partitions later than the top's registers, by one buffer on the partition branch, and its closing ECO runs two rounds on the routed database. The first renames the clock distribution's nets apart from their buffers, extracts the layout in a session of its own and repairs it. The second removes each hold buffer whose loads keep 7.5 ps of hold slack without it, buffers its hold endpoints before any other repair and repairs setup to 30 ps. Both rounds time the partitions' arcs 10% early and give the partitions' clock pins 15 ps more hold uncertainty, and a last stage swaps the cells of paths still under the hold margin to a slower flavour. Sign-off passes all 29 checks with +25.5 ps of setup at SS and +3.1 ps of hold at FF. The hand-off views were built from P17 and T25 and read back (`make handoff handoff-check`), and not yet from R6.

Both levels are above their planned cell counts, the partition already after synthesis and the top by its hold buffers, its flow-control buffers and the slew buffers of global route, and both are below the ceilings of the specification's limits. `signoff/pending` lists the goal of release 1.1 that the committed flow misses, the top's hold buffer count (T26). Nothing else that sign-off or the project's scripts judge fails on P19 and T26.

These items are open.

| Item | Figure | Cause |
|---|---|---|
| Release 1.1 | R6 rebuilt both levels from a clean clone and passes sign-off at both, flat timing and every own script but the cell breakdown. Its hand-off views and the top's `--release` run were not run | the top's hold buffer goal is missed, so release 1.1 is not marked. Release 1.0 stays at commit `4de57a4` |
| Top hold buffers | 3,188 against the goal of 2,011 (T26) | the second round's recovery removed 277 of the 3,402 and kept 2,560 for 7.5 ps of hold slack at one corner, with 15 ps more at the partitions' inputs. By the constraints' reasoning a port register near the mean arrival needs the most hold delay, and the `clk` port registers lie near it. The ingress holds 1,024 against T19's 690 and egress 677 against 159 |

Sign-off is the installed `signoff` command. The project's own scripts cover only what it does not measure: the scan flush, the four-state check after reset (`tests/xcheck/`), flat timing across the levels, the combined IR tile map, the SLVT share, the floorplan checks, the cell breakdown and the hold buffers' power.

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
| `make top-eco` | the first round of the top's closing ECO on its routed database: extraction, repair and placement, then detailed routing in sessions of its own (`flow/sfe/eco*.tcl`, `flow/lib/eco_route.tcl`) |
| `make top-eco-second` | the second round on the routed and extracted result of the first, which removes the hold buffers that are no longer needed and buffers its hold endpoints before any other repair |
| `make top-stream` | the top's nets renamed apart from its instances and its GDS with the partitions merged in, which sign-off reads |
| `make top-clock-figures` | insertion delay of the top's registers and the partitions' clock pins at SS and FF |
| `make cell-breakdown` | each level's cells by class, against the planned counts |
| `make hold-power` | each level's hold buffers at the power of its sign-off run, and an estimate of what release 1.0's extra buffers drew |
| `make handoff`, `make handoff-check` | the views for chip integration, built from the final databases and read back |
| `make -j2 signoff` | both levels from RTL to GDS, the partition's flow beside the top's, then `signoff run --record` at each level, the project's own scripts and the hand-off views |

`build/` holds every result and is never committed. A stage is rebuilt when the content of its inputs changes, as recorded by `flow/lib/stage.tcl`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the reference model, the self-checking testbench, the drop counter bench (`sfe_counter_tb.sv`) and the SRAM model used in simulation |
| `constraints/` | SDC for each level and mode (`func`, `shift`, `bist`) |
| `flow/` | the flow library (`flow/lib/`) and the setup, floorplan, grid, clock and ECO scripts of each level |
| `signoff/` | the sign-off configurations, the specification's limits and the pending list |
| `scripts/`, `tests/` | the project's own checks, their test inputs (`tests/cases/`) and the CI script |
| `doc/` | the specification, interface, design review and integration notes |
| `runs/` | the run table, run records, layout pictures and report excerpts |
