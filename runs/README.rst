Runs
====

Each row is one run of a level's flow or of sign-off. Setup figures are at SS and hold figures at FF. Placement and clock-tree figures come from the flow's own timing with estimated parasitics, and routed figures from the flow's extraction or from ``signoff``, as marked. The records below explain the runs that decided something.

Run table
---------

===  =========  =========================  ========  ========  ==================  ========  =========  ============================
Run  Level      Stage reached              WNS (ps)  TNS (ps)  Hold (ps)           Overflow  DRC        Area
===  =========  =========================  ========  ========  ==================  ========  =========  ============================
P1   partition  placement                  +102.4    0         -10, ideal clock    n/a       n/a        203.7 x 104.8 um, 54.1% used
P2   partition  clock tree, first try      stopped   n/a       n/a                 n/a       n/a        RSZ-0060 in hold repair
P3   partition  clock tree                 +33.8     0         -0.6                n/a       n/a        33,658 cells
P4   partition  detailed route             -8.7      -8.7      -7.0                0         0          34,050 cells
P5   partition  sign-off of P4             -8.7      -8.7      -4.9                n/a       n/a        see record P5
G1   partition  gate-level runs of P4       n/a       n/a       n/a                 n/a       n/a        18 of 18 runs pass
T1   top        placement, early abstract  -259.4    -8,840    +13.7, ideal clock  n/a       n/a        834.2 x 264.6 um
T2   top        placement, early abstract  -76.5     -411.8    +0.1, ideal clock   n/a       n/a        24,264 cells of its own
T3   top        placement, early abstract  +82.5     0         -0.3, ideal clock   n/a       n/a        28,466 cells of its own
P6   partition  detailed route, 8 threads  -8.7      -8.7      -7.4                0         0          P1 to P4 again from a clean build
P7   partition  ECO keeping the wires      +7.2      0         +4.8                n/a       see P7     sign-off: routing, drc, lvs fail
T4   top        placement, early views     +18.1     0         -0.4, ideal clock   n/a       n/a        scan inputs at the shift period
T5   top        clock tree, routed views   +0.4      0         2,370 hold buffers  n/a       n/a        see record T5
T6   top        detailed route, to GDS     +10.2     0         see T7              0         124        35,122 cells of its own
T7   top        sign-off of T6             -6.8      -6.8      -30.6 at FF         n/a       see T7     SIGNOFF FAIL
P8   partition  ECO, written before RCX    +7.2      0         +4.8                n/a       n/a        291 cells added, 12 resized
P9   partition  sign-off of P8             +10.2     0         +4.8                n/a       0          SIGNOFF PASS, 29 checks
T8   top        global route, new grid     +0.8      0         +1.4                0         n/a        stopped in detailed route
P10  partition  clean rebuild, sign-off    +10.2     0         +4.8                0         0          SIGNOFF FAIL on ir alone
T9   top        detailed route to 6_final  +69.0     0         -19.0               0         0          35,074 cells of its own
T10  top        sign-off of T9 before ECO  +32.6     0         -9.0                n/a       0          electrical, slack fail
P11  partition  ECO with rail ends         +7.2      0         +4.8                n/a       0          SIGNOFF PASS, IR 0.46%
T11  top        detailed route, 6_final    +47.8     0         -18.7               0         0          1.5 um mesh, slew margin
T12  top        T11's ECO, sign-off        +23.1     0         -9.8                n/a       0          fails slack alone
T13  top        second ECO on T12          stopped   n/a       n/a                 n/a       n/a        DRT-1231 in iteration 2
P12  partition  clean rebuild, sign-off    +10.2     0         +4.8                0         0          SIGNOFF PASS, equals P11
T14  top        from RTL, ECO, sign-off    +7.3      0         +0.8                0         0          SIGNOFF PASS, 29 checks
T15  top        second ECO round on T14    +13.7     0         +1.7                n/a       0          SIGNOFF PASS, flat -0.3 ps
T16  top        third ECO round on T15     +17.2     0         +3.2                n/a       0          SIGNOFF PASS, flat -0.1 ps
===  =========  =========================  ========  ========  ==================  ========  =========  ============================

Records
-------

P1, partition placement
~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis of the full RTL with four lanes gave 23,934 cells (6,643 flip-flops, 86 clock gates) and five SRAMs. Placement held 25,421 cells and 2,632 taps. The core was set from this cell area to 203.7 x 104.8 um, 54.1% utilization, instead of the planned 193 x 104 um. Setup at SS met with 102 ps of slack, with scan flip-flops, clock gates, uncertainty and derates in. SLVT was 8.6% of the cells.

Three lanes were tried at synthesis of the ring engine alone. They gave 18,226 generic cells against 17,533 with four lanes, because a real 3 x 4 crossbar costs more than the lane it saves, so ``LANES`` stays at 4. The partition is therefore above its planned 22,000 placed cells and below the ceiling of 44,000.

P2 and P3, partition clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first tree stopped in hold repair::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 5898 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Most hold endpoints were scan inputs between neighbouring flip-flops and the SRAM data inputs. The repair limit was raised to 40% of the instances and the SRAM clock pins were hung on the register tree, and the second tree met setup with 33.8 ps and added 6,943 hold buffers. Insertion delay at SS was 241 to 371 ps, with the gated branches up to 130 ps early.

P4 and P5, partition route and its first sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Global routing had no overflow, and over the bitmap SRAM and bank 1 the crossbar used 381 of the 1,120 M6 tracks that the straps leave free. Detailed routing reached 0 violations in 80 minutes at four threads::

    [INFO DRT-0199]   Number of violations = 12968.
    [INFO DRT-0199]   Number of violations = 1903.
    [INFO DRT-0199]   Number of violations = 1453.
    ...
    [INFO DRT-0199]   Number of violations = 0.

The whole sign-off of this database failed on a few items::

    fail setup/func/SS: -0.008699 ns (at least 0), ring_engine.pointers.full[17]$_SDFFE_PP0P_/QN to ring_engine.replicate.lane_payload[79]$_DFF_P_/D; 1 of 14202 endpoints miss
    fail hold/func/FF: -0.004889 ns (at least 0), scan_in[3] to event_queue.slot_entry[0].value[156]$_DFF_P_/SI; 4 of 14202 endpoints miss
    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[2]

The setup and hold misses and the missing port buffer are left to a scripted ECO on the routed database. ``test_mode`` is read by nothing in the partition and is listed with its reason.

M1, mutants
~~~~~~~~~~~

The first mutant run at the top passed its bars with four survivors. Three are now caught by better tests: a stuck fail bit in partition 6 (faults are now injected in every partition at once), a stuck bit in a bus credit counter (the bench now shows all twelve credits in use, with 17 events accepted before the first stall) and a clock gate's test enable stuck at 0, which shows only when ``scan_en`` rises and is set aside since ``[[inserted]]`` holds it at 0. A reset stretch cut from 32 to 8 cycles, tried by hand, is now caught by the first-copy bound after a reset. Two survivors remain and cannot be reached from the ports:

=========================================================  ==============================================================
Survivor                                                   Reason
=========================================================  ==============================================================
``sfe_replicate.sv``, ``head_kind == KIND_EVENT`` stuck 1  the bitmap stage already zeroes the bitmap of every item that is not an event
``sfe_reset.sv``, ``egress_armed`` reset value stuck 1     differs only for a ``rst_n`` pulse shorter than its 2-cycle minimum
=========================================================  ==============================================================

Both draws (the default and ``--seed 2``) catch 30 of 30 mutants over all modules and 19 of 20 in control logic.

G1, gate-level runs of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In P5 the BIST run failed at gate level on both netlists, because the bench looked for each SRAM by its RTL path and the netlist names it ``\u_bank0_sram.memory``::

    fail synth/test=bist: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR cycle 16539: no SRAM bank0_sram in partition5

The lookup now matches the partition and the SRAM name separately, and all 18 gate-level runs pass on the synthesized and routed netlists (``signoff run signoff/sfe_partition.toml --only lock,design,bench,gatesim``).

T1 and T2, top placement
~~~~~~~~~~~~~~~~~~~~~~~~

The top was placed from an early abstract of the partition. T1 missed setup by 259 ps on two kinds of path. ``m_axisK_tready`` reached the output buffer's pointers and clock gates, which were placed 600 um from the pins, and synthesis had merged the east reset synchronizer with the west one, so the west copy gated every ``m_axisK_tvalid``. The egress buffer now pops on the registered space of a two-entry skid stage at the port, and the east synchronizer takes the west release as its input. T2 missed by 76.5 ps, on ``m_axis0_tready`` to the skid stage of port 0, which the placer still put 300 um west of its pins, and on a BIST run copy merged the same way, now kept apart. The next run places the egress stages by region at the east end of the spine.

T3 placed each egress skid stage and output buffer in a region at the east end of the spine beside its pins, each bus and egress stage near the column it serves, and the ingress, TAP and west reset synchronizer at the west end. Placed setup at SS met with 82.5 ps and TNS 0. The spine is 13.5% used by 28,466 cells of the top's own (10,465 registers, 73 clock gates, 8,971 buffers and inverters) and 3,770 taps. These figures rest on the early abstract of the partition.

The top's own logic was 21,074 cells after synthesis (9,374 registers, 65 clock gates) and 24,264 after placement in T2, against the planned 16,000 and the ceiling of 32,000. The registers are mostly the mergers (4,370) and the egress stages and buffers (3,590), each as deep as its loop.

P6, the partition rebuilt at eight threads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The build folder was empty at the start of this run, so the partition was built again from RTL, now at eight threads a stage. Synthesis, placement and the clock tree gave the same database as P1 to P3 (6,943 hold buffers again), and detailed routing reached 0 violations in 51 minutes. The flow's extraction gave the same setup miss as P4, -8.7 ps on ``pointers.full[17]`` to ``replicate.lane_payload[79]``, and -7.4 ps of hold at FF.

P7, the first closing ECO
~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/sfe_partition/eco.tcl`` reads the routed database and its SPEF at both corners, buffers the three scan outputs that met logic, repairs setup with a 10 ps margin and hold with a 6 ps margin, places the 303 new and resized cells with every other cell locked, and reroutes the 605 nets that they touch. The flow's extraction afterwards gave +7.2 ps of setup and +4.8 ps of hold, and the router counted no violation. Sign-off of this database failed in three checks that the earlier route had passed::

    fail rules/Min_Area/M2: 14949 in .../routing/violations.txt: _00001_ at 110.133 87.903 um, ...
    fail rule/V1.M2.EN.2: 10562 of 'enclosure of V1 by M2 on one side : 5nm' ...
    fail gds/wires: 5 wires, vias or pins of the database are missing from the GDS: on M2 at 104.874 14.535 um, ...

The routed DEF held 54,757 patch rectangles before the ECO and none after it, so the router had written back the wires that it kept without their min-area patches. The ECO now routes every signal net again from its guides. The five missing M2 pieces were the extensions of wires whose last segment folds back by 3 nm, which the stream converter joins into the segment before. The GDS is now streamed by ``flow/sfe_partition/stream.tcl`` from a DEF in which such a segment is a wire of its own (``flow/lib/split_short_segments.py``, 15 wires).

T4 and T5, top placement and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's functional SDC had timed the top's scan inputs at the core period, and repair chased a 163 ps miss from ``scan_in[35]`` across the die to ``partition7/scan_in[3]``, which only shifts at 10 ns. The flow now gives those inputs ten cycles for setup. T4 placed the top against views of the partition after its clock tree and met setup by 18.1 ps, on the reset synchronizer's path from the west end to the east end.

The views written after the partition's clock tree gave 368 to 409 ps of insertion delay at SS, against 300 to 337 ps from the routed partition. The top's clock tree is therefore built against views of the routed partition (T5). It met setup after repair with 2,370 hold buffers. With the clock entering at the west end of an 834 um spine, the top's registers are clocked 829 to 1,213 ps after the clock pin at SS and the partitions' clock pins 706 to 779 ps, so their registers lie near 1,006 to 1,116 ps. The spread among the top's own registers costs hold on the port paths, whose budgets count from the mean arrival.

P8 and P9, the closing ECO and the partition's sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A second ECO that routed every signal net again gave the same min-area faults, and sign-off named the cause::

    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The ECO now writes its database, DEF and netlist before extraction and reroutes only the nets it touched. Written that way, the DEF holds each routed segment as a path of its own, so the stream converter met no folded end segment. The ECO's process had also grown to 36 GB at its end and was killed once by the kernel with the top's router beside it. It no longer runs the router's marker check or writes a GDS, which the stream stage writes. The flavour swap (``flow/sfe_partition/swap.tcl``) found no net over the slew limit in P8, so ``8_swap.odb`` equals ``7_eco.odb``.

P8 added 291 cells (288 hold buffers and three scan-output buffers), resized 12 and rerouted the 605 nets they touched, with no router violation. Its whole sign-off (``signoff run signoff/sfe_partition.toml --record``) passes every check:

=====================================  ===============  ==============
Figure                                 Limit            P9
=====================================  ===============  ==============
setup slack, SS, every mode            0 or more        +10.2 ps
hold slack, FF, every mode             0 or more        +4.8 ps
static IR drop from the M7 pins        0.6%             0.438% (3.07 mV)
power on the power virus               reported         30.5 mW
SRAM power                             20 to 21 mW      20.22 mW
utilization                            reported         58.8%
placed cells                           44,000           34,341
clock latency and skew, SS             reported         290 ps, 64 ps
DRC, LVS, routing                      clean            clean
mutants                                bars             96.7%, control 100%
=====================================  ===============  ==============

The figures are recorded in ``runs/signoff.csv``.

The partition's mutant draw left one survivor that a port can reach: in ``sfe_drop_counters.sv`` consumer 1's ``serve`` compared ``update_consumer`` with 0. No run of the partition's bench tells consumer 1's counter update from consumer 0's, so the mutant lives. The draw passes the bar (96.7% overall, 100% in control logic), but it still needs a better test, which has not been written.

T6, top route and GDS
~~~~~~~~~~~~~~~~~~~~~

Global routing of the top had no overflow, with M2 at 39.6% and M4 at 31.8% of their tracks, and its repair left setup at +0.8 ps and one hold endpoint at -45.8 ps (``m_axis1_tready`` to ``egress1.extra_valid``), whose register is clocked about 130 ps after the mean arrival that the port budget counts from. Detailed routing ran all 64 iterations in 2 hours 47 minutes at eight threads and stopped at 124 violations, every one of them on M5 between a signal and a supply::

    [INFO DRT-0199]   Number of violations = 18437.
    [INFO DRT-0199]   Number of violations = 3278.
    [INFO DRT-0199]   Number of violations = 236.
    [INFO DRT-0199]   Number of violations = 127.
    ...
    [INFO DRT-0199]   Number of violations = 124.
    63 Short, 41 Metal Spacing, 20 Lef58EolKeepOut, all on M5 against VDD or VSS

They lie at the spine's edges (y = 104.86 um and 159.64 to 159.74 um), where the spine's vertical M5 straps reach the partitions' M5 pins, so a pin under a strap has no free track. The straps have to stop short of the partitions' pin columns or leave those columns free, which is a change to ``flow/sfe/pdn.tcl`` and a new top run from the floorplan. The flow's final timing gave +10.2 ps of setup. The top holds 35,122 cells of its own (2.5% SLVT).

T7, the top's first whole sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/sfe.toml --record`` on T6 with the partition's views from P8 fails, and each failure is listed in ``signoff/pending``. Equivalence, the RTL comparison, the bench, coverage, mutants, the grid, macros, corners, parasitics, constraints and exceptions pass. The failures fall into five groups:

* The M5 faults of T6 appear as router shorts and spacing faults and as two LVS shorts that join bus-stage outputs to VDD and VSS.
* Setup misses by 6.8 ps on one ingress input, and hold by up to 22.5 ps at SS and 30.6 ps at FF on 27 endpoints. The worst at FF is an egress ready input to a skid register clocked well after the mean arrival, and the worst at SS a partition's BIST status into the bus stage. The port registers' skew is 74 ps against 47 ps. The top's clock tree, rooted at the west end, spreads its registers over about 380 ps at SS, which the next run must narrow.
* 284 pins exceed the 320 ps slew limit at SS, and 8 clock pins of the reset block reach 278 ps at TT, because the flow does no repair after detailed routing.
* The SDC times the TAP's ports against ``tck`` itself and not its mean arrival, 63 crossings in the top's functional and BIST modes have no ``[[crossing]]`` entry, and the constant ``tuser[7:6]`` bits of the egress ports are not listed under ``[[allow]]``.
* The gate runs of the routed top stop at 3 ns on partition 5's ``credit_bound`` assertion, while those of the synthesized top pass. The cause has not been found.
* The DRC deck adds 57,418 V6 spacing faults in the grid's M5 to M8 via stacks and 832 M6 width faults at the east end, which the router does not see.
* Power and IR stopped on a configuration error. The top's ``[power]`` added 4 mW to each ``fakeram_256x128``, which is a macro of the partitions and not of the top's layout. The entry is removed, since each partition's own run carries its SRAMs' power.

Power and IR were run again alone after that change (``signoff run signoff/sfe.toml --only power,ir``). Power passes at 250.7 mW, with each partition counted at the 30.52 mW of P9. The top's static drop on VDD is 1.85% (12.9 mV) at the spine near (275.6, 149.85) um, against its 1.8% share, so IR fails. The combined tile map (``make ir-map``, ``runs/ir_tile_map.txt``) adds the partition's drop to the top's and scales it to 1.25 times the power: 19.96 mV (2.85%) on VDD and 15.46 mV (2.21%) on VSS against 3%. It takes the ring-fill window alone, not each instance's higher activity of the two windows.

Flat timing across both levels (``make flat-timing``, ``runs/flat_timing.txt``) on the netlists and parasitics of P9 and T7 meets setup with +10.2 ps at SS and misses hold by 19.0 ps at SS and 34.2 ps at FF in every mode. The scan flush passes all 36 chains of the top and the 4 of the partition on the final netlists (``runs/scan_flush.txt``).


T8, the top's scripted grid and clock distribution
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T8 built the top again from the floorplan with the grid and clock distribution described in *Physical design of the top*. Its grid placed 309 spine M5 straps, moved 137 of them clear of partition pins and left none out, and ``check_power_grid`` found every strap connected. Placement met setup by 18.1 ps, as T4 did.

After the clock tree the top's registers were clocked 947 to 983 ps after the clock pin at SS, with a median of 962 ps and a single register at 872 ps, against 829 to 1,213 ps in T5. The partitions' clock pins were reached at 666 to 680 ps, which with the 300 ps of the partition's slow view puts their registers near 970 ps. The ingress capture registers lay at 951 to 955 ps and the egress output registers at 960 to 967 ps. Hold repair added 1,586 buffers with the tree and 1,189 at global routing, 2,775 in all against 3,162 in T6. Global routing had no overflow, and its repair added 682 buffers and left setup at +0.8 ps and hold at +1.4 ps. Detailed routing reported 18,087 violations after its first iteration, 21 minutes in. The run was stopped there, so T8 has no routed result.

P10, the partition rebuilt and signed off in the steady window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The build folder was empty again, so the partition was built from RTL through its ECO, swap, stream and views (``make partition-stream partition-abstract``, eight threads a stage) in 2 hours 47 minutes beside the top's first stages. The flow's final report gave the same setup miss as P6 before the ECO (-8.7 ps), and sign-off's timing, size and wire length figures after it equal those of P9. Its whole sign-off (``signoff run signoff/sfe_partition.toml --record -j 6``, 16 minutes) now takes its power from the steady window and runs the bench that measures the fixed latencies. Setup (+10.2 ps), hold (+4.8 ps), DRC, LVS, equivalence, gate-level runs, mutants and the rest pass, and the first bank write comes 7 cycles after the port and the pick-and-clear loop closes in 1. Power is 40.65 mW against 30.52 mW in the ring fill, and IR fails::

    FAIL  ir           1 of 2 items passed, 823 s
            fail drop/VDD: 0.61286 % (at most 0.6), 4.29 mV at clkbuf_leaf_80_clk_regs (169.398, 87.75)

The drop lies in the 20 um channel between banks 2 and 3, where the grid is the regular one. A VDD M5 strap runs 1 um from the cell and the M7 pair is 10.8 um apart. The 33% more power of the steady window raised the drop from the 0.438% of P9. A denser M6 or M7 grid would cure it, but it is a change to the partition's floorplan and a new partition run, which was not made here. The row stands in ``signoff/pending``.

T9, the top rebuilt with a 5 um mesh
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T9 is T8's top built again from RTL, against the partition of P10, with the M8 and M9 mesh at a 5 um pitch instead of 10 um. The grid step removed 76 partial M7 to M8 vias along the south partitions' top edge, where an M8 strap overhangs the partition (PDN-0195), and regenerated the bump sources to 480 on VDD and 369 on VSS. Placement (+18.1 ps) and the clock tree gave T8's figures again, with 1,586 hold buffers. Global routing had no overflow, with M2 at 36.9% and M4 at 31.9% of their tracks. Its repair added 657 slew buffers and 1,376 hold buffers and left setup at -0.3 ps and hold at +0.4 ps. Detailed routing reached 0 violations in 6 iterations and 74 minutes at eight threads::

    [INFO DRT-0199]   Number of violations = 17675.
    [INFO DRT-0199]   Number of violations = 2624.
    [INFO DRT-0199]   Number of violations = 1804.
    [INFO DRT-0199]   Number of violations = 106.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.

The flow's final report gave +69.0 ps of setup and -19.0 ps of hold at FF on a scan shift path from ``merger1`` to ``merger2``, which the flow's constraints leave free. The top holds 35,074 cells of its own (``make cell-breakdown``), 2,962 of them hold buffers against 3,162 in T6. They sit at the mergers (1,609), which take the partitions' drain outputs, at the ingress registers (1,049) and at egress (273). The ingress paths carry their buffers because the input delays count from a register near the mean arrival, about 960 ps down the tree at SS, and the 5% derates act on that reference and on the capture register's clock without a common path between them.

Power and IR alone on this database (``signoff run`` of a copy of ``signoff/sfe.toml`` naming it, ``--only lock,design,bench,power,ir``) gave 355.9 mW in the steady window and a static drop of 1.23% (8.63 mV) on VDD at ``clkbuf_3_1_0_bus_stage1.data_clock`` (317.0, 132.0) um and 1.37% (9.56 mV) on VSS at the east end (833.3, 142.0) um, against the top's 1.8%. T7 dropped 2.38% on VDD at the same activity. The first such run stopped in sign-off's netlist reader, because the scripted clock distribution names each buffer's output net after the buffer. ``flow/sfe/names.tcl`` now renames those 467 nets before the netlist and the GDS are written.

The closing ECO (``make top-eco``) found 322 pins over the slew limit at SS and -15.0 ps of hold, added 419 slew buffers and 54 hold buffers and rerouted the 851 nets that they touched. Its detailed route stopped after 20 minutes on a pin that it had not touched::

    [ERROR DRT-1231] Pin merger2.north_queue.storage_entry\[1\].stored\[31\]$_DFF_P_/SE does not have access point

The ECO now removes the wires of such a pin's net and runs the route again.

T10, sign-off of T9 before its closing ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While the ECO ran, T9's final database with its nets renamed and a GDS streamed from it went through a whole sign-off of a copy of ``signoff/sfe.toml`` naming them (``-j 6``). Equivalence, LVS, routing, the grid, macros, crossings, clocks, constraints, exceptions, parasitics, corners, power, IR, the bench, coverage and all 19 gate-level runs pass. The port registers' skew and the reset block's clock slew, which failed in T7, pass. Two checks fail, and both are the ECO's work:

* electrical: 361 pins over the 320 ps slew limit at SS (worst 473 ps at ``_21240_/A``), and ``scan_out[2]`` and ``scan_out[3]`` meet logic without a port buffer. The ECO now buffers each scan output, as the partition's does.
* slack: setup meets at every corner in every mode. Hold misses by 9.0 ps at FF on 42 scan inputs, the worst from ``merger2.north_queue.write_select[2]`` to ``egress1.spine_stage[1].stage_item[31]``, and by 2.9 ps at TT on one.

DRC and mutants pass. The deck ran on 454 of the die's 2,268 windows in 93 minutes, and its 396,092 markers lie in 20 rules that stock blocks break too, which sign-off does not judge. Among them are 1,487 M8.S.8 and 1,498 M9.S.8 markers, since the deck wants 1 um between edges longer than 1 um and T9's mesh left 0.9 um. The grid now draws 1.5 um straps at the same centres and pitch, which keeps the bump sources, but no run has used it yet. The run also failed ``levels``, because the partition's own sign-off (P10) fails on IR, and ``record``, because its figures were not recorded. The summary is in ``runs/sfe_signoff.txt``.

The combined IR tile map on T9 and P10 (``make ir-map`` with the top's two windows from T9's power and IR runs) passes at 14.30 mV (2.04%) on VDD and 17.13 mV (2.45%) on VSS against 21.0 mV, each instance at its higher drop of the two windows. T7's map in the same form (``runs/ir_tile_map_before.txt``) gave 25.00 mV (3.57%) and 20.75 mV (2.96%).

Flat timing across both levels (``make flat-timing`` on T10's and P10's sign-off netlists and parasitics, ``runs/flat_timing.txt``) meets setup with +10.2 ps at SS and misses hold by 0.6 ps at SS and 15.3 ps at FF in every mode, against 19.0 and 34.2 ps for T7. The worst at FF is ``m_axis2_tready`` into ``egress2.extra_valid``, whose register is clocked 102 ps after the reference register that the flat run takes at the mean of both levels' registers. The scan flush passes all 36 chains of the top and the 4 of the partition on these netlists (``make scan-flush``).

The ECO was run once more with the retry. Its second attempt rerouted the net of the stuck pin, a branch of ``scan_en``, and the router's first iteration then reported 26,660 violations over the die, so the run was stopped. The routed top has therefore no closing ECO yet, and its whole sign-off on a final database has not been run.

P11, the partition's rail ends
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst cells of P10 sat at the west end of the channel rows between banks 2 and 3, which start at 168.48 um beside bank 2's halo. The VDD M5 strap at 168.37 um overlaps the M2 rail by 20 nm and the VSS strap at 168.18 um misses it, so the grid placed no via there, and the rails first reach M5 at 173.77 um. The cells at a row end fed their current through 5.3 um of 18 nm M2 and M1 rail. The east ends at 184.41 um and the west ends beside the bitmap SRAM at 72.74 um had the same gap. The P10 record read the regular grid above the channel and missed this.

The partition's ECO (``flow/sfe_partition/rail_ends.tcl``, sourced by ``eco.tcl``) now extends each such rail in M2 over the next strap beyond its row end, and adds the grid's own M2 to M5 via stack there, 957 rails in all. The rows' cells and the routed partition are unchanged, so the top's clock tree and routing, which read the views of the routed partition before its ECO, are unaffected. A static solve of the patched database with P10's power (openroad's analyze_power_grid with sign-off's script and sources) gave 0.46% on VDD and 0.42% on VSS before the ECO was rerun. The ECO then routed to 0 violations in five iterations, with the same setup (+7.2 ps) and hold (+4.8 ps) as before.

The whole sign-off of the new database (``signoff run signoff/sfe_partition.toml --record -j 6``) passed every check, IR included, with VDD at 0.46% (3.20 mV) and VSS at 0.42% (2.97 mV) against 0.6%. It reported the pending row as no longer needed, and the row was removed for the recorded run.

T11, the top on the 1.5 um mesh with slew margin at global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T11 is T9 built again from its floorplan with the M8 and M9 straps 1.5 um wide and 1 um apart, and with repair at global route keeping 30% of the slew limit and 20% of the capacitance limit free. Starting the floorplan stage cleared the later stages of T9, so T9's routed database is gone, and its sign-off T10 stands only in its reports. Placement and the clock tree gave T9's figures again, with 1,586 hold buffers at the tree. Global routing had no overflow (M2 36.9%, M4 31.9%). Its repair found 1,379 slew violations against 402 in T9, added 2,828 buffers in 1,351 nets and left setup at +0.4 ps and hold at -0.5 ps. Detailed routing reached 0 violations in 8 iterations and 75 minutes at eight threads, beside an ECO trial on T9's saved database::

    [INFO DRT-0199]   Number of violations = 17677.
    [INFO DRT-0199]   Number of violations = 2588.
    [INFO DRT-0199]   Number of violations = 1941.
    [INFO DRT-0199]   Number of violations = 85.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

The flow's final report gave +47.8 ps of setup and -18.7 ps of hold at FF, on the scan paths that the flow's constraints leave free. With the flow's extraction 16 pins were over the slew limit at SS, the worst at 406.5 ps, against 322 pins before T9's ECO.

The ECO trial ran the new two-session ECO on T9's final database, renamed, with sign-off's SS parasitics at both corners. It changed 1,012 cells and rerouted 1,823 nets. Its first route stopped on the same flop's SE pin as T9's ECO had, the second cleared that pin's net, started again from the saved database and reached 0 violations in six iterations, leaving one pin 4.8 ps over the slew limit and +8.1 ps of setup.

T12, T11's closing ECO and its whole sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The closing ECO on T11's final database found 16 pins over the slew limit and 57 hold endpoints, added 16 slew buffers and 59 hold buffers, and rerouted the 153 nets that its 77 cells touch. Its first route session reached 0 violations in five iterations (1,428, 748, 749, 15, 0) without a stop. The flow's extraction then gave +47.8 ps of setup and +7.7 ps of hold. The top holds 37,157 cells of its own (``make cell-breakdown``), 2,858 of them hold buffers, at the mergers (1,626), the ingress registers (1,049) and egress (149).

Its whole sign-off (``signoff run signoff/sfe.toml --record -j 14``, 46 minutes, ``runs/sfe_signoff.txt``) passes 28 checks, among them DRC, LVS, routing, electrical with no slew, capacitance or fanout fault, clocks, crossings, constraints, equivalence, IR, power, all 18 gate-level runs, mutants and ``levels`` on the signed-off partition of P11. The M8.S.8 and M9.S.8 markers of T10 are gone, and 375,626 markers lie in 19 rules that sign-off does not judge. Setup meets with +23.1 ps at SS. The static drop is 1.28% (8.98 mV) on VDD and 1.43% (10.0 mV) on VSS at 356.4 mW, against the top's 1.8%. The run fails on slack alone::

    fail hold/func/FF: -0.009808 ns (at least 0), merger2.north_queue.write_select[2]$_SDFFE_PP0P_/QN to egress1.spine_stage[1].stage_item[31]$_DFF_P_/SI; 15 of 22067 endpoints miss, by 0.05346 ns in all

The ECO had seen that path at +10.1 ps. An STA session with the flow's SPEF of the ECO put the launch register's clock at 369.7 ps at FF, where sign-off's puts it at 595.7 ps, and warned on every node of the clock trunk's nets (``pin clock_trunk_2:26 not found``). The scripted clock distribution names each buffer's output net after the buffer, so a SPEF reader takes that net's nodes for the buffer's pins and drops its parasitics. The flow's final report, the ECO and ``make top-clock-figures`` read the clock trees of the top without their wires, and the clock figures of T9 in the physical design notes are too early by about 180 ps at FF. The ECO now renames those nets before it extracts the layout itself.

Flat timing on T12 and P11 (``runs/flat_timing.txt``) meets setup with +10.2 ps and hold with +0.4 ps at SS, and misses hold by 12.7 ps at FF on partition7's ``drain_data[7]`` into ``merger3``. The partition's fast view gives that arc 9 ps later than the flat netlist, so the ECO now times the partitions' arcs at 10% early.

A later ``make top-clock-figures`` with another core count on the command line found the stage settings changed and started the top again from synthesis. It was stopped in placement, but by then it had cleared T11's routed and final databases. The ECO's databases were kept.

T13, a second ECO round on T12's database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T11's final database had been cleared, so the corrected ECO ran as a second round on T12's database, outside ``make``, with its nets already renamed. Its first attempt extracted the source database in the repair session and met 1,368,303 violations at 60% of the first route iteration, because extraction drops the router's min-area patches from the wires. It was stopped, and the ECO now extracts in a session of its own. The second attempt read the clock trees with their wires for the first time: it found 632 hold endpoints within its 3 ps margin, with the partitions' arcs at 10% early, and changed 350 cells and 666 nets. Its route went from 2,970 to 511 violations in two iterations and then stopped on a pin without an access point::

    [ERROR DRT-1231] Pin merger1.south_queue.storage_entry\[0\].stored\[86\]$_DFF_P_/D does not have access point

The session had no time left for the retry, which clears that pin's net and routes again from the saved database, and for a whole sign-off after it, so the retry was stopped before it started. ``build/sfe/eco`` holds T12's databases again, and the second round's placed database and its list of cleared nets were kept beside them. The next run of the top starts from the floorplan, since the routed and final databases that the stage stamps describe are gone.

On T12 and P11 the project's scripts pass: the combined IR tile map (``make ir-map``, ``runs/ir_tile_map_after.txt`` and ``runs/ir_tile_map_after.png``) reads 13.75 mV (1.96%) on VDD and 16.26 mV (2.32%) on VSS at 1.25 times power-virus power against 21.0 mV, the scan flush passes all 36 chains of the top and the 4 of the partition, the SLVT share is 2.2% at the top and 6.7% at the partition, and the top's 31 floorplan checks pass.

P12, the partition from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fresh clone of commit ``4d207d4`` with an empty ``build/`` built the partition from RTL through its ECO, swap, stream and views (``make partition-abstract partition-stream``, eight threads a stage, at a lower priority beside the top's run T14) in 105 minutes. Its whole sign-off (``signoff run signoff/sfe_partition.toml --record -j 4``, 19 minutes) gave SIGNOFF PASS with 28 checks passed. ``lock`` was not applicable, since the clone stands outside the project's workspace. All 154 figures of its report equal those of P11 but the simulation time, the recorded figures left ``runs/signoff.csv`` unchanged, and the partition's timing views have the same SHA-256 as P11's. This is the partition's half of a clean rebuild. The top's half was not run from the clean checkout.

T14, the top from RTL to SIGNOFF PASS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T14 built the top again from RTL with the committed flow, against the partition of P11 (``make top-stream``, eight threads a stage), in 3 hours 56 minutes. Synthesis, placement, the clock tree, global routing and detailed routing repeated T11 exactly. Global routing had no overflow and its repair added 2,828 slew buffers, detailed routing went from 17,677 violations to 0 in eight iterations and 72 minutes, and the flow's final report gave +47.8 ps of setup.

The closing ECO extracted the final database in a session of its own, after renaming 467 nets of the scripted clock distribution, so that it read the clock trees with their wires. With the partitions' arcs at 10% early it saw +17.9 ps of setup and -17.1 ps of hold at FF, the worst on partition7's ``drain_data[7]`` into ``merger3``. It added 16 slew buffers, 438 hold buffers at 607 endpoints and one endpoint buffer, and rerouted the 804 nets that its 457 cells touch. Its first route session stopped in its third iteration on the pin that had stopped T13::

    [ERROR DRT-1231] Pin merger1.south_queue.storage_entry\[0\].stored\[86\]$_DFF_P_/D does not have access point

The second session cleared that pin's net and routed from the saved database in five iterations (3,460, 895, 836, 17, 0) and 54 minutes. The top holds 37,537 cells of its own, 3,238 of them hold buffers, at the mergers (2,000), the ingress registers (1,049) and egress (139).

Its whole sign-off (``signoff run signoff/sfe.toml --record -j 15``, 45 minutes, ``runs/sfe_signoff.txt``) gives SIGNOFF PASS with 29 checks passed, on the signed-off partition of P11. Setup meets with +7.3 ps at SS on ``m_axis2_tready`` into ``egress2.extra_valid``, and hold with +0.8 ps at FF on partition7's ``drain_data[59]`` into ``merger3`` and +12.0 ps at TT (``runs/sfe_signoff_worst_paths.txt``). DRC passes with 375,907 markers in 19 rules that sign-off does not judge, and LVS, electrical, clocks (port register skew 46.4 ps, clock slew 21.2 ps), crossings, equivalence, all 18 gate-level runs, mutants and ``levels`` pass. The static drop is 1.28% (8.98 mV) on VDD and 1.43% (10.04 mV) on VSS at 356.4 mW.

The clock figures of the ECO's database (``doc/physical.rst``) put the top's registers at 938.4 to 1,039.6 ps at SS and 635.5 to 705.1 ps at FF, and the partitions' registers 13 to 39 ps before the top's median at SS.

Flat timing on T14 and P11 (``make flat-timing``, ``runs/flat_timing.txt``) meets setup with +7.3 ps at SS and hold with +8.5 ps at SS, and misses hold by 6.1 ps at FF on five paths from the drain registers of partition7 and partition4 into the mergers' queue entries, 28.1 ps in all, against 12.7 ps in T12. The cause was first read as a gap of about 45 ps between the partition's fast view and the flat netlist. Record T15 measures it and finds the reroute after the ECO's repair instead.

On T14 and P11 the project's other scripts pass: the combined IR tile map (``runs/ir_tile_map_after.txt`` and ``.png``) reads 13.75 mV (1.96%) on VDD and 16.26 mV (2.32%) on VSS against 21.0 mV, the scan flush passes all 36 chains of the top and the 4 of the partition (``runs/scan_flush.txt``), the SLVT share is 2.2% at the top and 6.7% at the partition, the top's 31 floorplan checks pass and the cell breakdown passes. ``make handoff handoff-check`` built every view from T14 and P11 and passed all 59 top and 40 partition read-back items.

T15, a second ECO round on T14
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing of T14 missed hold at FF on paths from partition7 into ``merger3``. The worst, from partition7's ``drain_data[59]`` into ``merger3.south_queue.storage_entry[1]``, had +3.7 ps in the closing ECO's own timing of the routed T14 database before repair, with the partitions' arcs at 10% early, so the ECO left it alone. The ECO did put a hold buffer on another load of the same partition output. Once routed, that output's net was lighter, the partition's arc came 4.3 ps sooner and the path's own hold buffer 10.5 ps faster, and the same timing of the ECO's result read -11.1 ps. The ECO's repair cannot extract a net that it changes and times it on the tool's estimate, so it could not see this.

The partition's view is close to the flat netlist on this path. It gives 237.3 ps from ``clk`` to ``drain_data[59]`` at the top's load, 225.4 ps with the 5% early derate, and the flat netlist reaches that pin about 8 ps sooner. The ECO's 10% early derate on the partitions replaces the 5% of the constraints and covers that gap. The T14 record's reading of a 45 ps gap was wrong.

T15 adds a second ECO round (``make top-eco-second``), which runs the same ECO script on the routed and extracted result of the first. It found 103 endpoints under its 3 ps hold margin, the worst at -11.1 ps on the path above, added 57 hold buffers, swapped two cells to a faster flavour for setup, and routed clean in one session of 51 minutes (985, 406, 400, 4 and 0 violations). The ECO's extraction of the result gave +3.9 ps of setup and +1.7 ps of hold without the partitions' derate.

Its whole sign-off (``signoff run signoff/sfe.toml --record -j 15``, 45 minutes) gives SIGNOFF PASS with 29 checks passed. Setup meets with +13.7 ps at SS and hold with +1.7 ps at FF on ``egress3.buffer.entries[127]`` into ``egress3.buffer.head_data[127]``, +12.1 ps at TT and +18.8 ps at SS. The drop is 1.43% (10.04 mV), the port register skew 46.4 ps, the clock slew 21.2 ps and the power 356.5 mW, within 0.1 of T14's figures.

Flat timing on T15 and P11 meets setup with +10.2 ps at SS and hold with +13.6 ps at SS, and misses hold at FF by 0.3 ps on one path, from partition7's ``drain_data[122]`` into ``merger3.south_queue.storage_entry[1]``. The second round did not touch that net, but its route rewired it from 12.6 to 8.3 fF, and in the ECO's timing the path fell from above the margin to -6.7 ps. The third round's first try stopped in its incremental global route::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The ECO's nets can cross gcells that the routed wires already fill past the global router's reduced capacity, so ``flow/sfe/eco.tcl`` now leaves that congestion to the detailed router (``-allow_congestion``). The first two rounds' global routes had no congestion, so the option leaves their results as they were, and their stages were marked done without a rerun. A clean rebuild runs them again.

T16, a third ECO round on T15
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The third round (``make top-eco-third``) found 17 endpoints under its margin, the worst at -6.7 ps on partition7's ``drain_data[122]`` into ``merger3``, added 6 hold buffers, swapped one cell to a faster flavour for setup, and routed clean in one session of 53 minutes (326, 261, 261, 2, 2 and 0 violations). The ECO's extraction of the result gave +7.3 ps of setup and +3.2 ps of hold without the partitions' derate. The top holds 37,600 cells of its own (``make cell-breakdown``), 3,301 of them hold buffers, at the mergers (2,052), the ingress registers (1,049) and egress (149).

Its whole sign-off (``signoff run signoff/sfe.toml --record -j 15``, 45 minutes, ``runs/sfe_signoff.txt``) gives SIGNOFF PASS with 29 checks passed, on the signed-off partition of P11. Setup meets with +17.2 ps at SS and hold with +3.2 ps at FF, +12.2 ps at TT and +18.8 ps at SS (``runs/sfe_signoff_worst_paths.txt``). The worst setup path runs from ``m_axis1_tready`` into ``egress1.out_valid`` and the worst hold path inside ``egress1``. DRC passes with 376,163 markers in 19 rules that sign-off does not judge, and LVS, electrical, clocks (port register skew 46.4 ps, clock slew 21.2 ps), crossings, equivalence, all 18 gate-level runs, mutants and ``levels`` pass. The static drop is 1.28% (8.98 mV) on VDD and 1.43% (10.04 mV) on VSS at 356.5 mW.

Flat timing on T16 and P11 (``make flat-timing``, ``runs/flat_timing.txt``) meets setup with +10.2 ps at SS and hold with +13.9 ps at SS, and misses hold at FF by 0.1 ps on the same path as T15, from partition7's ``drain_data[122]`` into ``merger3.south_queue.storage_entry[1]``, which still has no hold buffer. The third round's repair saw that path at -6.7 ps and added no cell to its net. A session that repeated the round on T15's database up to the end of its repair, at four threads, read the path at +7.6 ps there, with its partition arc 1.8 ps later and its wire 11.2 ps slower than before, while the net's connections are the same before and after. The repair most likely tried changes on that net and took them back, which left the net timed on the tool's wire load estimate (``EST-0027``, no estimated parasitics) in place of its extraction. The ECO's endpoint pass read the same figures and found nothing under the margin. A probe session that called ``estimate_parasitics -placement`` ahead of reading the SPEF, so that a changed net would be estimated from its placement, stopped in ``repair_design`` with ``EST-0104`` (inconsistent parasitics state), so that order does not serve. A round that buffers the endpoints under its margin from a fresh timing of the extraction, before any repair touches their nets, would not rest on the estimate. It was not run, and any change to the ECO script reruns all three rounds, about three hours.

On T16 and P11 the project's other scripts pass. The combined IR tile map (``runs/ir_tile_map_after.txt`` and ``.png``) reads 13.75 mV (1.96%) on VDD and 16.26 mV (2.32%) on VSS against 21.0 mV, the scan flush passes all 36 chains of the top and the 4 of the partition (``runs/scan_flush.txt``), the SLVT share is 2.2% at the top and 6.7% at the partition, the top's 31 floorplan checks pass and the cell breakdown passes. ``make handoff handoff-check`` built every view from T16 and P11 and passed all 59 top and 40 partition read-back items and both GDS read-backs. The clock figures of the last round's database (``make top-clock-figures``) equal T14's within 0.1 ps.

