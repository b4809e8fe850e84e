Integration notes
=================

The subscription fan-out engine is delivered as one hard macro, ``sfe``, which holds eight placed copies of the hard macro ``sfe_partition`` and the top's own logic in the spine between them. Supply reaches it from bumps over its whole area, and it has no power pins at its edges. Its signal pins are on the west and east ends of the spine.

========================  ====================================  ====================================
Property                  ``sfe``                               ``sfe_partition``
========================  ====================================  ====================================
outline                   near 795 x 263 um                     near 193 x 104 um
signal routing            M1 to M7                              M1 to M6
power                     M8 and M9 mesh, fed on M9 from bumps  M7 straps and pins
SRAMs                     40 (in the partitions)                5
clocks                    ``clk``, ``tck``                      ``clk``
planned placed cells      16,000 of its own                     22,000
========================  ====================================  ====================================

The outlines are the floorplan's starting figures. The final outlines and cell counts come from the final stage of each level's flow and are recorded in the run table.

Views
-----

The Makefile builds every view of both levels from a clean checkout. The layout and timing views are made from the routed database of each level.

=========  ======================================  ==============================================================================
View       Corners or modes                        Notes
=========  ======================================  ==============================================================================
GDS                                                the final layout, with the partitions' GDS merged into the top's
LEF                                                abstract with pins, power pins and obstructions
Liberty    slow, typical, fast                     one file per corner, each written in a session of its own
netlist                                            the final Verilog netlist with scan stitched
SPEF       slow, typical, fast                     from extraction of the routed layout
SDC        ``func``, ``shift``, ``bist``           the constraints of each mode, in ps
=========  ======================================  ==============================================================================

The corners are SS at 0.63 V and 100 C, typical at 0.7 V and 25 C, and FF at 0.77 V and 0 C. Each Liberty view is written with one corner loaded, because with several loaded the fast view receives the slow clock-to-output and hides hold misses. The views are written from constraints without a driving cell on ``clk``, since that cell's delay would otherwise be counted into every arc.

The partition's final views are written from its database after the closing ECO and the flavour swap. The top's own flow places against views written after the partition's clock tree and builds its clock tree against views of the routed partition, whose clock tree the ECO leaves alone, because the views taken after the clock tree gave 40 to 70 ps more insertion delay than the routed partition's. The top's sign-off reads the partition's views from ``build/sfe_partition/views/``, as ``sfe_partition.lef`` and ``sfe_partition_slow.lib``, ``sfe_partition_typical.lib`` and ``sfe_partition_fast.lib``. The SRAM macro ``fakeram_256x128`` comes from the kit as an abstract alone, with a LEF, a typical Liberty view and a model but no layout. The GDS therefore has no layout inside the 40 SRAM cells, and the chip must put a memory of the same outline and pins in each. The SRAM timing and power figures rest on that typical-only view and are estimates.

Pins
----

======================  ===============================================  =====  ======
Interface               Ports                                            Pins   Edge
======================  ===============================================  =====  ======
clock and reset         ``clk``, ``rst_n``                               2      west
ingress                 ``s_axis_*``                                     142    west
test access port        ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``   5      west
scan control and input  ``test_mode``, ``scan_en``, ``scan_in[35:0]``    38     west
egress                  ``m_axis0_*`` to ``m_axis3_*``                   556    east
scan output             ``scan_out[35:0]``                               36     east
======================  ===============================================  =====  ======

The west end carries 187 pins and the east end 592, all within the 55 um height of the spine, because top signals cannot cross a partition. The pin layers and positions are set by the top's floorplan and are read from its LEF. Every top port is timed with a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load.

Each partition has 293 signal pins, all on its south edge on M5 in its own frame. With the north row placed in R0 and the south row in MX, the pins of all eight face the spine. Top signals reach a partition only through these pins.

Power
-----

Each partition's grid has M1 and M2 followpins and straps on M3, M5, M6 and M7, and its ``VDD`` and ``VSS`` pins are its M7 straps. The top joins them from a dense M8 and M9 mesh that covers the whole block and is fed from the bumps on M9. The spine has its own standard-cell grid, which stops at the keep-out on M1 to M7.

The block's static IR drop budget is given in the specification, section *IR drop budget*. It counts from the bumps, so a chip-level drop above them comes on top.

Bump map
~~~~~~~~

The block expects alternating ``VDD`` and ``VSS`` bumps at a 50 um pitch over its whole area, with none within 25 um of the keep-out. The top's flow writes the bump list, which sign-off uses as the supply sources on M9, and the chip's bump plan must put a bump of the right net at each of those positions. The number of bumps comes from that bump list and is near 78, two sites short of a full 16 by 5 grid.

Keep-out
~~~~~~~~

The thermal monitor's 35 x 35 um keep-out lies in the spine with its centre a third of the way from the west edge, near (265, 131.5) um in the block's frame. The exact position is read from the top's floorplan. The block places no cells there and no routing or power on M1 to M7, and has no bump within 25 um of it. The spine surrounds the keep-out, so the monitor's own wiring can reach it only on M8 or M9, through the gaps in the block's power mesh.

Clocks
------

``clk`` enters at the west end of the spine. The top's clock tree balances each partition's ``clk`` pin against the top's own registers, using the insertion delay that the partition's Liberty view gives. A partition view taken before the partition is routed gives a different latency from the routed one, so the top's tree is balanced on the routed partition's views before sign-off. The chip balances the block's ``clk`` pin by the insertion delay in the block's own Liberty view.

``tck`` runs at 25 MHz and is asynchronous to ``clk``. Every crossing between the two passes through ``sfe_synchronizer``, and none needs balancing.

==============================================  ==============================================================
Figure                                          Source
==============================================  ==============================================================
partition ``clk`` insertion delay and skew      to come from the partition's clock tree run (``make partition-cts``)
top ``clk`` insertion delay and skew            to come from the top's clock tree run (``make top-cts``)
hold inside a partition under flat timing       to come from the project's flat timing run
==============================================  ==============================================================

Scan
----

The block has 36 scan chains, each on its own pair of ports. Chains 0 to 3 are the top's own, and chains ``4 + 4p`` to ``7 + 4p`` are the four chains of partition ``p``, wired straight from the top's ports to the partition's. The chains shift with ``test_mode`` and ``scan_en`` high and ``clk`` at up to 100 MHz, and every clock gate is open while ``scan_en`` is high. The reset synchronizers and the test access port are not scanned.

A chain can invert between stages, because the kit's scan flip-flop has only an inverted output. The length of each chain and the parity of its inversion come from the scan stitching step of each level's flow (``make partition-place`` and ``make top-place``), and the scan flush on the final netlists confirms them. With the planned register counts a partition's chains are near 1,600 flip-flops each.

Test access port
----------------

The test access port follows IEEE 1149.1 and is described in *Interface*, section *Test access port*. ``tdo`` changes on the falling edge of ``tck``. The block has no output enable for ``tdo``, so a chip that chains this port with other TAPs must select or gate it outside the block. The IDCODE is ``0x15FE0001``, with a manufacturer field of zero, and a chip that needs its own manufacturer code changes it in the TAP's RTL.

A BIST run is driven from the port as follows.

#. Load instruction ``0010`` (BIST_CONTROL) and shift a 1 into its data register. Every partition starts March C- at once, and the datapath is held in reset.
#. Wait at least 2,560 cycles of ``clk``, one pass of March C- over 256 words.
#. Load instruction ``0011`` (BIST_STATUS) and read its 16 bits until the done bits ``[15:8]`` are all set. The fail bits ``[7:0]`` must then be zero.
#. Load ``0010`` again and shift a 0. The core leaves BIST through the bitmap clear, 256 cycles, and then takes traffic again. The subscription bitmaps must be loaded again.

Reset sequence
--------------

The reset behaviour is given in *Interface*, section *Resets*, and in the specification, section *Reset of one domain*. At power-up the chip drives the block through these steps.

#. Start ``clk`` and hold ``rst_n`` low for at least 2 cycles of ``clk``. Hold ``trst_n`` low for at least one cycle of ``tck``.
#. Release ``rst_n``. After the synchronizer's two stages the top holds the core in reset for 32 more cycles, with ``s_axis_tready`` and every ``m_axisK_tvalid`` low.
#. Each partition then writes zero to its 256 bitmap words and returns its bus credits, at least 290 cycles after the release. Events and configuration packets may be sent as soon as ``s_axis_tready`` rises, and they wait in the top until the credits arrive.
#. Load the subscription bitmaps with configuration packets. No consumer receives copies until its bitmap bits are set.

An event sent as soon as the ingress takes beats after the release of ``rst_n`` delivers its first copy 322 cycles after the release (``+test=reset``, figure ``reset_first_copy_cycles``).

Loop depths and stage counts
----------------------------

These figures depend on the RTL as built. The specification refers to this table for them.

=================================================  ================================  ==============================================
Figure                                             Planned                           As built
=================================================  ================================  ==============================================
broadcast bus stages, issue to the last column     one where a wire needs it         4, one at each column
credit round trip, columns 0 to 3                  at most the event queue depth     6, 8, 10 and 12 cycles (2k + 6)
event queue depth (``QUEUE_DEPTH``)                12                                12, the head register included
merger entries per partition                       4                                 4, for a loop of 4 cycles
partition output queue                             covers the read pipeline          5 entries, for a loop of 5 cycles
egress stages, ports 0 to 3                        one where a wire needs it         3, 2, 1 and 0
egress output buffer depth, ports 0 to 3           at least its credit loop          8, 6, 4 and 2, each equal to its loop
ingress buffer                                     covers the ready register         3 entries
reset distribution delay to column k               a few cycles                      k + 2 cycles after the top's reset register
longest loop across the partition boundary         less than 32 cycles with the      about 17 cycles
                                                   distribution delay
partition input port to first bank write           7 cycles                          7 cycles (head visible after edge 3,
                                                                                     SRAM write at edge 7)
=================================================  ================================  ==============================================

The credit round trip of column 3 equals the queue depth, so the bus sustains one item per cycle with no spare credit. With 11 credits a simulation of 400 events with no copies took 436 cycles. A register added between the partition's input and its queue entry would need a queue depth of 13. The round-trip and buffer figures were measured in simulation of the RTL with stand-in and real partitions.

Results for integration
-----------------------

=============================================  ==============================================================
Figure                                         Source
=============================================  ==============================================================
block power on the power virus, per level      to come from ``signoff run signoff/sfe.toml`` and ``signoff run signoff/sfe_partition.toml``
worst IR drop per 20 um tile, each rail        to come from the combined IR tile map
worst setup and hold slack, each mode          to come from ``signoff run signoff/sfe.toml``
egress copies per cycle                        to come from ``+test=workload``
=============================================  ==============================================================
