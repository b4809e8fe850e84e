Physical design of the top
==========================

The top holds eight hardened partitions in two rows and its own logic in the 55 um spine between them. This note explains how the top's power grid and clock distribution were derived. The floorplan itself is given in *Specification*, section *Floorplan*, and the runs that produced the figures are listed in ``runs/README.rst``.

Power grid
----------

The grid has three parts. A standard-cell grid feeds the spine, a mesh on M8 and M9 spans the whole die and is fed from the bumps, and the partitions' M7 supply pins join the mesh through M7 to M8 vias.

=====  =====================  ========  ========  ==========================================================
Layer  Use                    Width     Pitch     Placement
=====  =====================  ========  ========  ==========================================================
M1     followpins             0.018 um  0.54 um   every row of the spine
M2     followpins             0.018 um  0.54 um   every row of the spine
M5     vertical straps        0.12 um   2.7 um    alternating VDD and VSS, each moved clear of partition pins
M6     horizontal straps      0.288 um  5.4 um    a VDD and VSS pair, the first 1.8 um inside the spine
M7     vertical straps        0.544 um  10.8 um   a VDD and VSS pair
M8     horizontal mesh        1.5 um    5 um      a VDD and VSS pair over the whole die
M9     vertical mesh          1.5 um    5 um      a VDD and VSS pair aligned to the bumps
=====  =====================  ========  ========  ==========================================================

Spine
~~~~~

The spine's M5, M6 and M7 straps repeat the partition's own grid, which keeps the partition's drop from its M7 pins near 0.6% at a power density of about 1.9 mW per 1,000 um². The spine's own cells draw 29 mW over 45,900 um² in the steady window, a third of that density, so the same straps leave the spine's cells a drop from M7 of about a third of the partition's. Every via joins neighbouring layers. The first grid stacked M5 straight to M8, and sign-off found the stacked arrays' V6 cuts 34 nm apart against the 45 nm rule and their M6 landings over the 0.64 um width limit. The M6 to M7 vias take a cut pitch of 0.34 by 0.08 um, as in the partition.

All partition signal pins are on M5 at the spine's edges. The straps are placed by script from the pins that the partition's abstract gives. Each M5 strap keeps its nominal place on a 2.7 um step unless it would come within 0.1 um of a pin, and then moves to the nearest clear place. On the present floorplan 137 of the 309 straps move and none is left out. The first grid ran its straps over the pins and the router could not reach 124 of them.

Mesh and bumps
~~~~~~~~~~~~~~

The mesh carries all of the engine's current, about 510 mA on each rail at 354 mW and 0.7 V, to the eight partitions' M7 pins and the spine. M9 is thin (0.4 ohm per square), so the drop is set by how far current spreads on M9 and M8 from each bump. The mesh's pitch is 5 um, half that of the first grid, which halves its resistance between bumps at no cost in routing, since no signal uses M8 or M9. Each 16 um pad sits over three straps of its own net. The straps are 1.5 um wide, so that their long edges stand the 1 um apart that the rules want. T9 was built with 1.6 um straps and 0.9 um between them, which left M8.S.8 and M9.S.8 markers that sign-off does not judge.

The keep-out takes three bump sites and the M1 to M7 grid from the spine a third of the way along it. Cells beside it are fed only from M8 through the M7 straps outside it, and the partitions of columns 0 and 1 draw their current past it on M8 and M9.

Clock distribution
------------------

``clk`` enters at the spine's west edge at y = 115.5 um, below the reset, test access port and ingress pins, where the floorplan's pin order places it. The distribution is built by script before the clock tree step (``flow/sfe/clock_setup.tcl``) and has four parts.

================================  ==========================================================================================
Part                              Structure
================================  ==========================================================================================
trunk                             BUFx24 repeaters at most 70 um apart from the pin to the middle of the spine
register tree                     a binary tree of equal arms from the middle to 16 taps, one for each 52 um of spine
local trees                       the tree builder's trees below each tap's ungated registers and below each clock gate
partition tree                    a matched tree from the middle to the eight partition clock pins, a buffer 2 um from each
================================  ==========================================================================================

Each tap drives its clock gates directly and its ungated registers through a buffer of their own. Nearly all of the top's registers lie behind 73 clock gates of 135 to 145 registers each, so each gate and each tap's ungated registers form a group whose local tree the tree builder balances on its own.

After the tree, ``flow/sfe/clock.tcl`` trims the groups and the two branches. It delays each group by one buffer at a time at its root until its mean arrival lies within 10 ps of the 90th percentile of the groups' means. It then lengthens the delay chain of the earlier branch until the partitions' registers, at the insertion delay that the partition's slow view gives (300 ps), lie within 12 ps of the top's registers.

The step then clocks the partitions later, one buffer at a time on the partition branch, because the drain paths out of the partitions need hold delay while the paths into them keep hold slack behind the partitions' port registers. A buffer stays while the worst hold slack of the paths out lies below that of the paths in, and only where the paths in keep 20 ps of hold slack and the paths out 60 ps of setup slack, all on the step's estimated wires and before repair. The functional pins alone count, since the few scan paths across a partition's edge take buffers of their own. On T21 the step took one buffer, which put the partitions' registers 36.9 ps after the top's at SS and left -4.9 ps of hold slack on the paths out and 28.3 ps on the paths in. Its hold repair then added 1,554 buffers, against 2,170 on the same placement without the buffer. Up to T19 the fifth round of the closing ECO made this move on the routed database instead, with two ``BUFx12f_ASAP7_75t_L`` that moved the partitions' clock pins 33 ps later at SS and 20 ps later at FF (see *Hold buffers*).

The tree step estimates clock wires on M5 and placed the top's registers at 947 to 983 ps at SS.

The table below was measured on T19 after the fifth round of its closing ECO, one session a corner, with the script of ``make top-clock-figures`` on the ECO's database and its own extraction, in which the nets of the scripted distribution are renamed apart from their buffers and keep their parasitics. The partitions' registers are placed at their clock pin's arrival plus the insertion delay of the partition's view at that corner.

================================  ========================  ========================
Figure, T19 after its ECO         SS                        FF
================================  ========================  ========================
top registers, min to max         938.5 to 1,039.8 ps       635.1 to 705.2 ps
top registers, median             1,015.0 ps                684.6 ps
spread                            101.3 ps                  70.1 ps
partition clock pins              708.1 to 733.5 ps         488.5 to 511.2 ps
partition view insertion          301.0 ps                  205.1 ps
partition registers               1,009.1 to 1,034.5 ps     693.6 to 716.3 ps
================================  ========================  ========================

At SS the partitions' registers lie between 6 ps before and 20 ps after the median of the top's registers, and at FF between 9 and 32 ps after it. Before the fifth round (T17) they lay 13 to 39 ps before the median at SS and between 11 ps before and 12 ps after it at FF, with the top's registers within 3 ps of the figures above. T9's figures, read on a SPEF that had lost the clock nets' parasitics, gave 615.7 to 706.0 ps at SS and are superseded.

T5's stock tree spread the top's registers over 829 to 1,213 ps at SS, 384 ps against T19's 101.3 ps, and failed the port register skew and clock slew limits.

Sign-off holds every register on a port path within 5% of the period, 47.06 ps, of the mean arrival at each corner, and release 1.1's goal is 42 ps at SS. The port registers are the ingress capture registers at the west end, the egress output registers at the east end and the reset and TAP registers. Each lies in a group of the tree, a clock gate's registers or a tap's ungated registers, and the step trims a group only by delaying it, up to eight buffers, towards the 90th percentile of the groups' means. In T19 the ingress capture registers set the figure, 47.05 ps at ``ingress.capture_data[68]``. A trial global route of the new clock tree step, on an earlier placement of the top and against the partition's views of a trial build, put the port registers within 21 ps of the mean at SS on estimated wires, which is an estimate and not a sign-off figure. On T23, the top of the release run R3, sign-off puts the 695 port registers of ``clk`` within 15.8 ps of the mean arrival at SS and 14.6 ps at FF. The egress output registers set both figures, ``egress0.out_item[110]`` 15.8 ps late at SS and ``egress3.extra_valid`` 14.6 ps early at FF, and the ingress capture registers no longer do. Nearer the mean, the port registers need more hold delay, since the derates act on the reference register's clock path and on theirs with no common part, and T23's ingress and egress carry 1,157 and 684 hold buffers against T19's 690 and 159.

Hold buffers
------------

T19 carries 2,011 hold buffers, against 3,162 in T6 (``make cell-breakdown``), which is 36% fewer. At the clock tree stage the scripted distribution needs 1,586 of them (T9, T11 and T14), against 2,370 for the stock tree of T5. The repair after global routing then adds 1,213 up to the final database and the first four rounds of the closing ECO add 520, so that T17 carried 3,319, more than T6. The fifth round removes 1,318 of them and adds 10.

Most of the surplus was at the mergers, on the paths from the partitions' drain outputs. On T17 at FF, the path from partition7's ``drain_data[59]`` into ``merger3`` launched from a partition clock pin at 419.7 ps and captured at 693.8 ps, both with the derates, and only 28.5 ps of that came back as common clock path, since the partition branch leaves the register branch at the spine's middle. Its two hold buffers left it 19.9 ps of slack. The bus paths the other way, from the bus stages into the partitions, kept 43.4 ps of hold slack on the partition's fast view and 33.2 ps in flat timing at FF, because the partition holds its own hold buffers behind those inputs, and the drain paths kept over 200 ps of setup slack at SS. The fifth round therefore clocks the partitions later, by two buffers on the partition branch, and then tries each hold buffer in the order of its slack. A trial moves the buffer's loads to its input net, and the buffer goes where every load keeps 8 ps of hold slack at both corners, with the partitions' arcs timed 10% early as in every round. The margin of 8 ps leaves room for the route's new wires and the estimate on the changed nets. Trials at zero, two and three buffers of delay on T17's database removed 521, 1,318 and 1,647 buffers. Three buffers would have moved the partitions' clock about 30 ps at FF, which by estimate leaves the bus paths about 3 ps of hold slack in flat timing, so the round uses two.

Of T19's hold buffers, 1,127 are at the mergers, against 2,070 in T17, and 690 at the ingress registers, against 1,049. The ingress paths' input delays count from a register near the mean arrival, and the 5% derates act on that reference clock path and on the capture register's clock path with no common part between them, so a port path needs delay that grows with the insertion delay. A clock pin nearer the spine's middle is outside the plan, since the architecture puts ``clk`` on the west edge with ingress, the TAP and the reset. An STA session on T17 at SS without derates puts the trunk's end, at the spine's middle, at 302.3 ps, and the top's registers at 632.2 to 981.6 ps with a median of 955.8 ps. A pin at the middle of the north edge, fed down the centre channel, would save about 220 ps of insertion, which is an estimate and not a run. The clock tree step now makes the offset itself (see *Clock distribution*). On T21 it took one buffer, and global routing's repair still left 1,146 hold buffers at the mergers, since its timing on the routed estimate put the merger queues' storage registers about 15 ps worse than the clock tree step's estimate had. The second round of the closing ECO removes the surplus on the extracted layout, as the fifth did on T17. On T26 it tried 2,837 of the 3,402 hold buffers and removed 277, since the others kept a load under 7.5 ps of hold slack at one corner without them, or under 22.5 ps at a partition input, and the top holds 3,188, against the goal of 2,011 (``signoff/pending``).

Closing ECO
-----------

The top closes timing on its routed database in two rounds of one script (``flow/sfe/eco.tcl``), each followed by detailed routing in sessions of its own (``flow/lib/eco_route.tcl``). The first round extracts the final database of the flow, and the second starts from the routed database and the extraction of the first. The second buffers its hold endpoints from a fresh timing of the extraction before any other repair, after it has removed each hold buffer whose loads keep 7.5 ps of hold slack at both corners without it. A last stage (``flow/sfe/hold_swap.tcl``) gives the cells of each path still under the hold margin after the second route the next slower flavour, which keeps their footprints, so no wire changes. Up to T19 the flow ran five rounds, the fifth of which also moved the partitions' clock, and the history below comes from those runs.

A round times the layout against the partition views that sign-off reads. It reads the extraction before the constraints, because ``at_mean_arrival`` picks the port budgets' reference register as the constraints are read. It repairs slew and capacitance with 10% margin, setup with 8 ps in the first round and 30 ps in the second, and hold with 3 ps, legalizes only the new and resized cells, and routes again the nets that they touch. The second round's setup margin lies 8.6 ps above release 1.1's goal, since sign-off picks the reference register at each corner alone and the ECO picks one for both corners. The partitions' arcs are timed 10% early in place of the constraints' 5%, because the partition's fast view reaches a drain output about 8 ps later than the flat netlist does (record T15). The partitions' clock pins carry 15 ps more hold uncertainty than the clock in both rounds and in the swap, because a partition's fast view holds the hold check at each input as one value without the derates, which flat timing applies along the partition's clock tree and input path. On T24 flat timing read those checks up to 13.6 ps tighter than the view at FF (record R5). A pin's uncertainty replaces its clock's, so the script sets the clock's setup and hold values there from the constraints.

One round did not suffice. Its repair cannot extract a net that it changes and times it on the tool's estimate, which read slower than the routed wires, and its route also rewires untouched nets nearby, so a path can come out faster than the repair assumed. After the first round the path from partition7's ``drain_data[59]`` into ``merger3`` had lost 15 ps, and after the second a rewired partition output left flat timing 0.3 ps short. Each round finds fewer endpoints under the margin. After the third, flat timing still missed hold by 0.1 ps at FF on partition7's ``drain_data[122]``, a path that the third round's repair counted as mended after it had timed the net on a wire load estimate (record T16). The fourth round therefore buffers its hold endpoints from a fresh timing of the extraction before any other repair touches a net, and flat timing then passes (T17). The fifth round does the same after it has moved the partitions' clock and removed the hold buffers that the merger and ingress paths no longer need (T19).

======  ================================  ======================  ===========================================
Round   Hold endpoints under 3 ps, worst  Cells added or resized  Detailed route
======  ================================  ======================  ===========================================
first   607, -17.1 ps                     457                     3,460 to 0 violations, two sessions, 98 min
second  103, -11.1 ps                     59                      985 to 0 violations, 51 min
third   17, -6.7 ps                       7                       326 to 0 violations, 53 min
fourth  18, -6.5 ps                       19                      277 to 0 violations, 44 min
fifth   10, +0.3 ps                       12, and 1,318 removed   5,181 to 0 violations, 44 min
======  ================================  ======================  ===========================================

The figures are those of T14, T15, T16, T17 and T19. In T26, the top of the committed flow, the first round found 581 endpoints, added 468 cells and routed clean in one session, the second removed 277 hold buffers, buffered 63 endpoints and routed clean in one session, and the swap gave four launch registers in egress the RVT flavour, which took the worst hold from +1.33 to +3.06 ps. The fifth round moves the partitions' clock and removes hold buffers before it buffers its endpoints (see *Hold buffers*), so its endpoints are counted after the removal. Its route rewires 1,089 nets, nearly all of them the input nets of the removed buffers, in one session. A round's incremental global route leaves congestion to the detailed router, since the ECO's few nets can cross gcells that the routed wires already fill past the global router's reduced capacity. The third round stopped there once before this was allowed.
