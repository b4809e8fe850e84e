Integration notes
=================

The subscription fan-out engine is delivered as one hard macro, ``sfe``, which holds eight placed copies of the hard macro ``sfe_partition`` and the top's own logic in the spine between them. Supply reaches it from bumps over its whole area, and its signal pins are on the west and east ends of the spine. The figures below are those of the top's run T19 and of the partition's ECO database signed off in P11, unless a row names another run.

========================  ======================================  ====================================
Property                  ``sfe``                                 ``sfe_partition``
========================  ======================================  ====================================
outline                   834.192 x 264.6 um                      203.688 x 104.76 um
signal routing            M1 to M7                                M1 to M6
power                     M8 and M9 mesh, fed on M9 from bumps    M7 straps and pins
SRAMs                     40 (in the partitions)                  5
clocks                    ``clk``, ``tck``                        ``clk``
placed cells              36,312 of its own                       34,341
========================  ======================================  ====================================

Views
-----

``make handoff`` builds the views from the signed-off databases into ``build/handoff/``, one folder for each level, and then reads each view back. The top's inputs are make variables (``HANDOFF_TOP_RUN`` for the database, DEF, netlist and GDS, ``HANDOFF_TOP_PARASITICS`` for sign-off's parasitics), so the same target serves the final run. By default they are the folder of the top's last ECO round, ``build/sfe/eco/fifth``, and ``build/signoff/sfe/parasitics``. The views below were built for T19 with ``make handoff handoff-check`` on these defaults. ``build/handoff/sources.txt`` lists every input by its SHA-256.

======================================  ===========  ==================================================================
File                                    Size (B)     Source
======================================  ===========  ==================================================================
``sfe/sfe.gds``                         156,784,818  T19's GDS, with the partition's GDS merged in, as sign-off read it
``sfe/sfe.lef``                         199,545      ``write_abstract_lef -bloat_occupied_layers`` on T19's database
``sfe/sfe_slow.lib``                    755,868      ``write_timing_model`` at SS, 0.63 V, 100 C
``sfe/sfe_typical.lib``                 746,878      ``write_timing_model`` at TT, 0.7 V, 25 C
``sfe/sfe_fast.lib``                    745,652      ``write_timing_model`` at FF, 0.77 V, 0 C
``sfe/sfe.v``                           5,523,474    T19's netlist, scan stitched, without physical cells
``sfe/sfe_slow.spef``                   74,510,701   sign-off's extraction of T19, for SS
``sfe/sfe_fast.spef``                   74,510,701   sign-off's extraction of T19, for FF
``sfe/sfe_func.sdc``                    4,477        functional mode
``sfe/sfe_shift.sdc``                   4,080        scan shift mode
``sfe/sfe_bist.sdc``                    3,955        BIST mode
``sfe_partition/sfe_partition.gds``     50,234,410   the partition's layout after its ECO (P11)
``sfe_partition/sfe_partition.lef``     47,273       the partition's abstract (P11)
``sfe_partition/*_slow.lib``            242,516      the partition's timing view at SS (P11)
``sfe_partition/*_typical.lib``         242,065      the partition's timing view at TT (P11)
``sfe_partition/*_fast.lib``            241,809      the partition's timing view at FF (P11)
======================================  ===========  ==================================================================

Each Liberty view is written in an OpenROAD session with one corner loaded, because with several loaded the fast view receives the slow clock-to-output. The views are written from the functional constraints less their ``set_driving_cell`` lines, because ``write_timing_model`` counts the clock port's driving cell into every arc. Their arcs are nominal, with neither the 5% derates nor the clock uncertainty of the constraints, so the chip applies its own. The kit has one set of extraction rules, so the SS and FF parasitics are the same file. The mode SDCs count their port budgets from the mean clock arrival through ``at_mean_arrival``, which the installed sign-off command provides. Outside it, the reference becomes ``-clock`` with the mean arrival of the table under *Clocks* added to each delay.

The partition's views are those that the top's sign-off reads, written from its database after the closing ECO and the flavour swap. The SRAM macro ``fakeram_256x128`` comes from the kit as an abstract alone, with a LEF, a typical Liberty view and a model but no layout. The GDS therefore has no layout inside the 40 SRAM cells, and the chip must put a memory of the same outline and pins in each.

Read-back
~~~~~~~~~

``make handoff-check`` reads every view back against its database and constraints, and fails on any mismatch. ``make handoff-check-bad`` shows that it fails on views with a wrong size, a lost pin, an unmarked clock, an arc past its budget, a latest insertion short of STA's, a fast view that is the slow one and the partition's GDS given as the top's. For T19 and P11 every item passed, 63 at the top and 42 at the partition in ``flow/handoff/read_back.tcl``, and 5 and 2 in ``flow/handoff/read_gds.py``.

================================  ====================================================================  ==============================================================
Item                              What is compared                                                      T19 and P11
================================  ====================================================================  ==============================================================
LEF outline                       SIZE against the database's die                                       834.192 x 264.6 um, 203.688 x 104.76 um, equal
LEF pins                          pin names and directions against the database's terminals             781 and 295 pins, equal
Liberty corners                   cell name, ``nom_voltage``, pin list against the LEF                  0.63, 0.7 and 0.77 V, pins equal at each corner
Liberty clocks                    ``clock : true`` and both clock tree paths on ``clk`` and ``tck``     present at every corner, insertion falling from SS to TT to FF
Liberty arcs                      every arc related to a clock pin, outputs without an arc              none stray, 8 top outputs without an arc (below)
Liberty insertion                 latest clock tree path at SS and FF against STA, within 2% or 5 ps    equal to 0.1 ps for ``clk`` and ``tck`` at both levels
port arcs at SS                   setup and clock-to-output at 5 fF against the max budgets             every sampled port leaves its budget and 28 ps (table below)
port arcs at FF                   hold and clock-to-output against the min budgets                      every sampled port leaves 8 ps or more
netlist                           ports of module ``sfe`` against the signal terminals                  779, equal
SPEF                              design name in the header                                             ``sfe`` at SS and FF
GDS                               top cell, outline, 8 placed partitions with their layout              as the LEFs, partition layout merged
================================  ====================================================================  ==============================================================

The outputs without an arc are ``tuser[7:6]`` of each egress port, which carry the port's number and are driven by tie cells. The sampled ports and their margins are these, each counted from the mean clock arrival at the level's registers.

==========================  =============  ================================  ==================================
Port                        Budget         Left outside at SS (nominal)      Data may change at FF, after
                                                                             the mean arrival
==========================  =============  ================================  ==================================
``s_axis_tdata[107]``       380 ps         677 ps                            102 ps
``s_axis_tvalid``           380 ps         628 ps                            99 ps
``s_axis_tready``           380 ps         607 ps                            184 ps
``m_axis0_tready``          470 ps         661 ps                            87 ps
``m_axis2_tvalid``          470 ps         648 ps                            145 ps
``m_axis3_tdata[127]``      470 ps         742 ps                            100 ps
``bus_data[127]`` (P11)     376 ps         751 ps                            56 ps
``drain_data[127]`` (P11)   376 ps         789 ps                            88 ps
==========================  =============  ================================  ==================================

Every sampled port leaves 190 ps or more beyond its budget in the nominal views at SS. Sign-off adds the 5% derates on about 900 ps of clock tree on each side and the 28 ps of uncertainty, and T19's sign-off meets setup at every port. The views show what the block presents, and they are no substitute for its sign-off.

Pins
----

All top signal pins lie on the west and east ends of the spine, which spans y = 104.76 to 159.84 um, because top signals cannot cross a partition. Each pin is a 0.2 um stub on M4 or M6. Positions below are T19's, read from its LEF.

======================  ===============================================  =====  ======  ==================
Interface               Ports                                            Pins   Edge    y (um)
======================  ===============================================  =====  ======  ==================
scan control and input  ``test_mode``, ``scan_en``, ``scan_in[35:0]``    38     west    104.89 to 117.28
clock and reset         ``clk`` (M4), ``rst_n`` (M6)                     2      west    115.50, 115.79
test access port        ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``   5      west    116.37 to 117.85
ingress                 ``s_axis_*``                                     142    west    118.16 to 159.71
egress port 0           ``m_axis0_*``                                    139    east    104.80 to 117.66
egress port 1           ``m_axis1_*``                                    139    east    117.71 to 130.58
egress port 2           ``m_axis2_*``                                    139    east    130.67 to 143.53
egress port 3           ``m_axis3_*``                                    139    east    143.63 to 156.43
scan output             ``scan_out[35:0]``                               36     east    156.54 to 159.82
======================  ===============================================  =====  ======  ==================

The west end carries 187 pins and the east end 592. Every top port is timed with a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load. The LEF obstructs M1 to M9 over the whole outline, and gives ``VDD`` and ``VSS`` only as shapes on M1, M2, M8 and M9 at the outline. The supply is meant to come from the bumps of the bump map, not from those pins.

Each partition has 293 signal pins, all on its south edge on M5 in its own frame. With the north row placed in R0 and the south row in MX, the pins of all eight face the spine.

Clocks
------

``clk`` enters at the west end of the spine. The top's clock tree balances each partition's ``clk`` pin against the top's own registers, using the insertion delay of the partition's timing view. The chip balances the block's ``clk`` pin by the insertion delay in the block's own Liberty view. The port budgets count from the mean clock arrival at the block's registers, so a chip register that talks to a port should be clocked at that mean.

``tck`` runs at 25 MHz and is asynchronous to ``clk``. Every crossing between the two passes through ``sfe_synchronizer``, and none needs balancing.

The insertion delays below are the clock tree paths of the hand-off Liberty views (nominal, rising edge, from the pin with no driving cell), as the read-back of T19 and P11 gave them. At the top they count the partitions' registers, each at its clock pin's arrival plus the insertion of the partition's view. The mean arrival is that of the views' constraints, from which the budgets count. The latest registers at the top are inside the partitions, which the closing ECO's fifth round clocks later than the top's own registers.

=======================  ======  ====================  ====================  ======================
Clock pin                Corner  Earliest (ps)         Latest (ps)           Mean arrival (ps)
=======================  ======  ====================  ====================  ======================
``sfe`` ``clk`` (T19)    SS      859.1                 989.8                 928.7
``sfe`` ``clk`` (T19)    TT      685.4                 800.1                 not measured
``sfe`` ``clk`` (T19)    FF      580.6                 688.0                 631.2
``sfe`` ``tck`` (T19)    SS      52.7                  77.9                  56.9
``sfe`` ``tck`` (T19)    FF      33.8                  45.3                  36.5
``sfe_partition`` (P11)  SS      215.6                 301.0                 260.8
``sfe_partition`` (P11)  TT      165.4                 239.4                 not measured
``sfe_partition`` (P11)  FF      137.1                 205.1                 167.6
=======================  ======  ====================  ====================  ======================

``write_timing_model`` picks the clock pin whose latency is the earliest or the latest once a partition's own insertion is counted, and then writes that pin's arrival without it. T19's first views therefore gave a latest insertion of 688.8 ps at SS and 482.9 ps at FF, near the arrival at ``partition3``'s clock pin, and an earliest insertion above the latest. The hand-off script now writes the clock tree paths of each clock that reaches a partition again from the same session, without derates, with the partitions' registers included, and leaves ``tck`` as the tool wrote it. The read-back compares the latest insertion of the slow and fast views with the latest register of each clock in an STA session of its own on the same database, sign-off's parasitics and the views' constraints, without derates, counting a falling-edge register from the falling edge and the partitions' registers as above. For T19 and P11 they agree to 0.1 ps at both corners, and the read-back failed T19's first views. The same choice of pin would explain the 463.1 ps that the fast views of T12, T14 and T16 gave, a case that was not run again. T17's views gave 616.5 ps at SS and 429.5 ps at FF for the earliest insertion, below the top's earliest registers, and those figures are superseded.

T19's sign-off, which counts the ``BUFx4_ASAP7_75t_R`` on ``clk``, gives a mean arrival of 938.6 ps at SS and 635.8 ps at FF, a clock skew of 88.6 ps and a port register skew of 47.05 ps at SS against its limit of 47.06 ps.

Reset sequence
--------------

The reset behaviour is given in *Interface*, section *Resets*, and in the specification, section *Reset of one domain*.

=============  ==========================  ====================================================================================
Reset          Minimum length              Extent
=============  ==========================  ====================================================================================
``rst_n``      2 cycles of ``clk``         the core of the top and of all partitions, stretched to 32 cycles after release
``trst_n``     1 cycle of ``tck``          the test access port alone
=============  ==========================  ====================================================================================

At power-up the chip drives the block through these steps.

#. Start ``clk`` and hold ``rst_n`` low for at least 2 cycles of ``clk``. Hold ``trst_n`` low for at least one cycle of ``tck``.
#. Release ``rst_n``. After the synchronizer's two stages the top holds the core in reset for 32 more cycles, with ``s_axis_tready`` and every ``m_axisK_tvalid`` low.
#. Each partition then writes zero to its 256 bitmap words and returns its bus credits, at least 290 cycles after the release. Events and configuration packets may be sent as soon as ``s_axis_tready`` rises, and they wait in the top until the credits arrive.
#. Load the subscription bitmaps with configuration packets. No consumer receives copies until its bitmap bits are set.

An event sent first after the release reaches no consumer, since every bitmap word is then zero. With a bitmap write and then events on its word waiting at the port from power-up, the first copy is transferred on the 321st or 322nd rising edge of ``clk`` after the last edge at which ``rst_n`` is low when the first event has one subscriber. It comes later while a partition writes an event's copies to every bank that its drain could read (*Interface*, *Throughput*), for example on the 328th edge for 32 subscribers in every partition, and 8 edges more for each further such event waiting behind it. In ``+test=reset`` the bitmap write sets about one bit in eight of a word of partition 2 and eight events on that word follow it, and figure ``reset_first_copy_cycles`` gives the 322nd edge.

Power
-----

Each partition's grid has M1 and M2 followpins and straps on M3, M5, M6 and M7, and its ``VDD`` and ``VSS`` pins are its M7 straps. The top joins them from a dense M8 and M9 mesh that covers the whole block and is fed from the bumps on M9. The spine has its own standard-cell grid, which stops at the keep-out on M1 to M7. There is one supply, ``VDD`` at 0.7 V typical, and one ground, ``VSS``.

Bump map
~~~~~~~~

.. image:: ../runs/bump_map.png
   :alt: The bump map over the top's outline, with the partitions, the keep-out and its 25 um clearance

The block expects alternating ``VDD`` and ``VSS`` bumps at a 50 um pitch over its whole area. ``flow/sfe/bumps.csv`` is the map, and sign-off feeds the grid at those positions on M9. The lattice has 17 columns from x = 17.096 um and 5 rows from y = 32.3 um, centred on the die, with ``VDD`` at (17.096, 32.3) and the nets alternating in both directions. Four sites whose 16 um pads would come within 25 um of the keep-out are left out, at x = 267.096 um in the three middle rows and at (317.096, 132.3) um. That leaves 81 bumps, 40 on ``VDD`` and 41 on ``VSS``, the nearest pad edge 27.99 um from the keep-out. ``make bump-map`` draws the picture from the map and T7's DEF.

IR drop
~~~~~~~

The block's drop counts from the bumps, so a chip-level drop above them comes on top. The limit of 3% at 1.25 times power-virus power is shared between the levels as the specification gives it, section *IR drop budget*, each share measured at 0.7 V on the power-virus run.

=================================================  =========  ========  ================================================  =============
Share                                              Limit      At 0.7 V  Measured                                          Run
=================================================  =========  ========  ================================================  =============
partition, from its M7 pins                        0.6%       4.2 mV    0.46% (3.20 mV) on ``VDD``, 0.42% on ``VSS``        P11
top, from the bumps to the partition pins          1.8%       12.6 mV   1.28% (8.98 mV) on ``VDD``, 1.43% on ``VSS``        T19
both levels, at 1.25 times power-virus power       3.0%       21.0 mV   1.96% on ``VDD``, 2.32% on ``VSS``                T19 and P11
=================================================  =========  ========  ================================================  =============

The combined figure is the project's IR tile map (``make ir-map``), which adds both levels' drops per 20 um tile and takes each instance at its higher drop of the ring-fill and steady-state windows. The block draws 356.3 mW on the power virus in the steady-state window (T19), with each partition at 40.65 mW (P11).

Keep-out
~~~~~~~~

The thermal monitor's 35 x 35 um keep-out lies in the spine from (260.564, 114.8) to (295.564, 149.8) um in the block's frame, centred a third of the way from the west edge (T19). The block places no cells there and no routing or power on M1 to M7, and has no bump pad within 25 um of it. The spine surrounds the keep-out, so the monitor's own wiring can reach it only on M8 or M9, through the gaps in the block's power mesh.

Scan
----

The block has 36 scan chains, chain ``k`` from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 3 are the top's own, and chains ``4 + 4p`` to ``7 + 4p`` are the four chains of partition ``p``, wired straight from the top's ports to the partition's. The chains shift with ``test_mode`` and ``scan_en`` high and ``clk`` at up to 100 MHz, and every clock gate is open while ``scan_en`` is high. The reset synchronizers and the test access port are not scanned (81 flip-flops at the top).

======================================  ============  =========  ==============================
Chains                                  Flip-flops    Inverts    ``scan_in`` and ``scan_out``
======================================  ============  =========  ==============================
0 to 3, the top's own                   2,596 each    no         ``[0]`` to ``[3]``
``4 + 4p`` to ``6 + 4p``, partition p   1,678 each    no         ``[4 + 4p]`` to ``[6 + 4p]``
``7 + 4p``, partition p                 1,679         yes        ``[7 + 4p]``
======================================  ============  =========  ==============================

A chain can invert between stages, because the kit's scan flip-flop has only an inverted output, and an inverting chain delivers the complement of what was shifted in. The lengths and inversions are those of the scan flush on T19's and P11's netlists (``make scan-flush``). The longest chain shifts in 2,596 cycles, 26 us at 100 MHz.

Test access port
----------------

The test access port has the IEEE 1149.1 TAP controller but no boundary-scan register, and is described in *Interface*, section *Test access port*. ``tdo`` changes on the falling edge of ``tck``. The block has no output enable for ``tdo``, so a chip that chains this port with other TAPs must select or gate it outside the block. The IDCODE is ``0x15FE0001``, with a manufacturer field of zero, and a chip that needs its own manufacturer code changes it in the TAP's RTL.

A BIST run is driven from the port as follows.

#. Load instruction ``0010`` (BIST_CONTROL) and shift a 1 into its data register. Every partition starts March C- at once, and the datapath is held in reset.
#. Wait at least 2,560 cycles of ``clk``, one pass of March C- over 256 words.
#. Load instruction ``0011`` (BIST_STATUS) and read its 16 bits until the done bits ``[15:8]`` are all set. The fail bits ``[7:0]`` must then be zero.
#. Load ``0010`` again and shift a 0. The core leaves BIST through the bitmap clear, 256 cycles, and then takes traffic again. The subscription bitmaps must be loaded again.

Port timing budgets
-------------------

The budgets are those of the mode SDCs, derived in the specification, section *Timing budgets*. Delays of ``clk`` ports count from the mean clock arrival at the block's registers, and those of ``tck`` ports from its mean arrival at the TAP. Every minimum delay is zero unless the table gives one.

============================================  =======  ==============================  ================================
Ports                                         Modes    Outside, max                    Notes
============================================  =======  ==============================  ================================
``s_axis_tdata``, ``tuser``, ``tlast``,       all      380 ps input                    the normalizer is adjacent
``tvalid``
``s_axis_tready``                             all      380 ps output
``m_axisK_tdata``, ``tuser``, ``tvalid``      all      470 ps output                   the framers are across the die
``m_axisK_tready``                            all      470 ps input
``tms``, ``tdi``                              all      24 ns input, 20 ns min          launched on the falling edge
``tdo``                                       all      10 ns output                    launched on the falling edge
``scan_in``, ``scan_out``                     shift    4 ns, at 10 ns period           40% of the shift cycle
``rst_n``                                     all      asserts within 941 ps           no removal check
``trst_n``                                    all      asserts within 10 ns            released while ``tms`` is high
============================================  =======  ==============================  ================================

T19's sign-off meets setup with +21.4 ps at SS and hold with +2.2 ps at FF. Flat timing of T19 with P11's netlists passes in every mode, with +10.2 ps of setup at SS and +2.2 ps of hold at FF.

Estimates
---------

Two kinds of figure here are estimates. Every timing figure of the top, its Liberty views and its insertion delays rest on the partition's abstract, because the top is timed with the partition's Liberty views in place of its netlist. The flat timing above is the check on them. Every figure that passes through an SRAM rests on the kit's typical-only view of ``fakeram_256x128``, used at every corner with a 10% derate. These are the partition's SRAM paths and therefore its views, the SRAM power of 4 mW each, and the power and IR figures that include it.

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
egress output buffer depth, ports 0 to 3           at least its credit loop          8, 6, 4 and 2, each equal to its loop,
                                                                                     then a skid register and the port register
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

=============================================  ==============================================================  ==========================
Figure                                         Value                                                           Run
=============================================  ==============================================================  ==========================
block power on the power virus                 356.3 mW, of which 40.65 mW in each partition                   T19, P11
worst IR drop per 20 um tile, both levels      1.96% on ``VDD`` and 2.32% on ``VSS`` at 1.25 times the power    ``make ir-map``, T19 and P11
worst setup slack, every mode                  top +21.4 ps at SS, partition +10.2 ps                          T19, P11
worst hold slack, every mode                   top +2.2 ps at FF, partition +4.8 ps                            T19, P11
egress copies per cycle                        4.00                                                            ``+test=workload``
=============================================  ==============================================================  ==========================
