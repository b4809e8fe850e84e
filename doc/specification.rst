Specification
=============

The subscription fan-out engine (``sfe``) is the block of a market-data network interface card that copies each normalized event to every consumer subscribed to its instrument. Events arrive on one 128-bit AXI4-Stream ingress port from the feed normalizer, and copies leave for 256 consumers on four 128-bit AXI4-Stream egress ports toward the framers. Configuration travels in band on the ingress port, as packets that write subscription bitmaps and read drop counters.

The engine is built as eight identical partitions (``sfe_partition``, instances ``partition0`` to ``partition7``) under a top level (``sfe``). Each partition serves 32 consumers with a bitmap SRAM, a replication stage, four ring banks and a drain. The top decodes configuration, broadcasts events to the partitions over a pipelined bus with credit return, merges the partitions' output onto the egress ports and holds the test access port. Both levels are hardened and signed off separately, in ASAP7 at 1.0625 GHz (941.176 ps) at the slow corner (SS, 0.63 V, 100 C).

=========  =================  =========  ===================  ============================
Level      Module             Copies     Planned cells        SRAMs (``fakeram_256x128``)
=========  =================  =========  ===================  ============================
partition  ``sfe_partition``  8          22,000 each          5 each
top        ``sfe``            1          16,000 of its own    none of its own
engine                                   192,000              40
=========  =================  =========  ===================  ============================

The ports of both levels, the packet and reply formats, the credit rules and the outcome wherever requests meet on one resource are given in *Interface* and are not repeated here.

Clocks and modes
----------------

=========  =========  ===================================  ==============================================================
Clock      Port       Period                               Domain
=========  =========  ===================================  ==============================================================
``clk``    ``clk``    941.176 ps in ``func`` and ``bist``  every partition register, the top's datapath, the BIST engines
``clk``    ``clk``    10 ns in ``shift``                   every scan chain
``tck``    ``tck``    40 ns in all modes                   the test access port, asynchronous to ``clk``
=========  =========  ===================================  ==============================================================

The core clock is 1.28 times the word rate of a 106.25 Gb/s lane on 128 bits (830.08 MHz), which is the headroom that the egress framers need. The scan shift clock is the tester driving ``clk`` at 100 MHz, and there is no scan clock pin and no clock mux. Setup uncertainty is 28 ps and hold uncertainty 8 ps on both clocks in all modes. Timing uses 5% OCV on cells and nets and 10% on the SRAMs, whose only view is typical. Setup and hold are met at SS and at FF (0.77 V, 0 C) in all modes.

=========  ===================================================================  ==========================================================
Mode       Case analysis                                                        Timed
=========  ===================================================================  ==========================================================
``func``   ``test_mode`` 0, ``scan_en`` 0                                       the datapath at speed, the TAP at 25 MHz
``shift``  ``test_mode`` 1, ``scan_en`` 1                                       the scan chains at 100 MHz
``bist``   ``test_mode`` 0, ``scan_en`` 0, SRAM inputs taken from the BIST      March C- at speed, the TAP and the BIST status crossings
=========  ===================================================================  ==========================================================

Clock arrival in the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's clock tree is built by the tree builder and then changed at three points before timing repair (``flow/sfe_partition/clock.tcl``).

Each SRAM takes its clock from the root of the register tree through a buffer of its own beside its clock pin, so it is clocked ahead of the registers that feed it. The lead follows from the SRAM's view. An input must hold 50 ps after the SRAM's edge, and the hold uncertainty and the flow's hold margin add 13 ps. The shortest input path, a register's clock-to-output and the BIST mux, takes about 45 ps at FF, or 43 ps with the 5% early derate, and the launching register's clock path below the point that it shares with the SRAM's loses about 7 ps more to the derate. The SRAM must therefore lead the registers beside it by about 30 ps at FF. The lead costs the SRAM's input paths as much setup time. An input must arrive 50 ps before the edge, and a register beside the SRAM reaches it in about 150 ps at SS, which leaves several hundred ps for the lead. The SRAM's output paths gain the lead. Their clock-to-output is 218 ps in the view and 240 ps with the 10% derate, and they are the partition's tightest start points. At the clock tree step of P14 the SRAMs lead the registers' mean arrival by 44 to 51 ps at FF and 106 to 116 ps at SS, once the register tree's root has been trimmed as below, which is more than hold needs. The worst SRAM input then keeps 121 ps of setup slack at SS, the worst SRAM output 310 ps of setup slack at SS and 127 ps of hold slack at FF, and the SRAMs' clock pins see 24 to 25 ps of slew. The lead is larger at SS because the levels of the tree that it skips scale with the corner and the wire to the SRAM does not. These margins rest on the SRAM's typical-only view, whose 10% derate applies to its delays and not to its 50 ps setup and hold, and they are estimates.

Port budgets count from the mean arrival of all registers. The tree builder balances the tree of the ungated registers against the 86 clock gates' trees with delay buffers at its root. In P14, once the SRAMs' buffers loaded that root, the 2,294 ungated registers lay 31.5 ps after the 4,278 gated ones at FF and 41.3 ps at SS. The mean then lay near the gated registers, and the port registers, which are ungated, lay after it. The clock step takes the delay buffers out one at a time while the gap exceeds 9 ps at FF, which removed two and left 3.9 ps at FF and -10.1 ps at SS. The remaining hold delay at the port registers comes from the 5% derates on the reference register's clock path and on the port register's, which share nothing below the clock pin.

Once the tree is built, the scan chains are stitched again by the tree. The flip-flops of one leaf follow each other, from the latest clock arrival to the earliest, so that a hop within a leaf never captures later than it launches, and the leaves follow the strips of the placement's order. The 6,713 flip-flops lie on 616 leaves, and the four chains cross between leaves 614 times.

There are two resets. ``rst_n`` resets the core. Its assertion clears the reset synchronizer in the top directly, and the top releases the core a fixed number of cycles after the synchronized release. Each partition receives a registered, synchronous copy. ``trst_n`` resets the test access port alone. Core registers have a synchronous reset or none, because no ASAP7 scan flip-flop has an asynchronous reset. The reset synchronizers and the TAP are not scanned. What each reset does on its own, and its minimum length, is given under `Reset of one domain`_.

Top level
---------

===============================  ==============================================================================================
Unit                             Function
===============================  ==============================================================================================
ingress and decoder              registers the ingress port, separates events from configuration packets, decodes commands
bus issue                        one credit counter per partition, issues one bus item per cycle at most
broadcast bus                    144-bit pipeline along the spine, decodes the target at each column
credit return                    registered path from every partition's ``bus_credit`` back to its counter
mergers (4)                      one per column, round-robin between its north and south partition
egress (4)                       pipelines along the spine to output buffers at the east edge
test access port                 IEEE 1149.1 controller with the BIST control and status registers
reset                            synchronizer, stretcher and distribution to the partitions
===============================  ==============================================================================================

Ingress and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~

The ingress registers every input at the pin and drives ``s_axis_tready`` from a flip-flop, gated by the synchronized reset itself to avoid taking a beat in the first cycle of a reset. An event is a single beat with ``tuser[10]`` clear and becomes one bus item. A configuration packet has ``tuser[10]`` set on every beat, and its first beat, the command beat, is marked by ``tuser[0]``. A bitmap write becomes one bus item carrying its data beat, and a counter read becomes one bus item carrying the consumer. A packet whose opcode or length does not match is consumed and dropped. An event that arrives while a configuration packet is open ends that packet, which is dropped, and the event itself is taken.

The command mark lets the ingress recognise a packet start without having seen the end of the previous packet. After a reset it discards configuration beats without the mark, which can only be the rest of a packet cut by the reset, and accepts events and command beats at once. A bitmap write sent as the first packet after power-up is therefore kept, and a data beat left over from a cut packet can never be decoded as a counter read.

Broadcast bus and credits
~~~~~~~~~~~~~~~~~~~~~~~~~

The spine bus carries 128 bits of data, a 10-bit index, a 2-bit kind, a 4-bit target (an all flag and a partition number) and a valid bit. Each column stage decodes the target into the ``bus_valid`` of its two partitions. An event and a bitmap write to all partitions reach all eight, and a single-partition item reaches only its target. The eight partitions therefore stay identical. Stages are placed where a wire's delay needs one.

The top holds one credit counter per partition, reset to zero. An item is issued only when every partition that it addresses holds a credit. Events and bitmap writes to all partitions address all eight, a bitmap write to one partition addresses that partition, and a counter read addresses the partition of its consumer. Every bus item returns exactly one credit, when it leaves the partition's event queue. A partition returns its first credits only after its bitmap clear, one per event queue entry.

The event queue must be at least as deep as the credit round trip, from issue through the bus stages, the partition's input register, the bitmap SRAM, the queue entry, the ``bus_credit`` register and the return stages back to the counter, so that the bus can issue one item each cycle. The credit round trip and the event queue depth chosen against it are given in the integration notes, section *Loop depths and stage counts*.

Mergers and egress
~~~~~~~~~~~~~~~~~~

Partition ``2k`` (north) and ``2k+1`` (south) form column ``k``, counted from the west, and feed egress port ``k``. The merger of a column takes one copy or reply per cycle, round-robin between its two partitions whenever both have data. It forms the egress consumer as ``32p + drain_consumer`` and passes ``drain_reply`` as the reply flag.

The drain handshake is a credit loop. The merger holds four entries for each partition and sends one ``drain_ready`` pulse, from a flip-flop, for each entry it frees. The partition starts with four credits and sends only while it holds one. From an entry being freed to the copy that refills it there are four registers: the top's ready register, the partition's input register, the partition's output register and the merger entry. Four entries cover that loop, so a partition can drain one copy each cycle even when the other partition of its column is idle.

Each egress pipeline runs east along the spine to an output buffer at the east edge, which drives every ``m_axisK`` output from a flip-flop and registers ``m_axisK_tready``. The buffer returns credits to its merger and is at least as deep as that loop, so the loop never holds back a port whose ``tready`` is high. The egress stage count and the output buffer depth are given in the integration notes, section *Loop depths and stage counts*.

Partition
---------

An item passes seven registered steps from the partition's input port to its first bank write. Step n ends on the n-th clock edge after the item is on the port.

====  ====================================  ===========================================================================================
Step  Unit                                  Action
====  ====================================  ===========================================================================================
1     input registers                       the bus item is captured at the port, with no logic between pin and flip-flop
2     bitmap SRAM                           an event reads word ``index[9:2]``, a bitmap write writes word ``index[7:0]``
3     slice select and event queue          ``index[1:0]`` selects 32 of the 128 bits, and the item enters the queue
4     replication                           the window takes the queue head, and the pick-and-clear loop chooses copies
5     lane registers                        each lane holds one copy with its payload, consumer and ring slot
6     crossbar                              a LANES by 4 crossbar steers each lane to its bank's input registers
7     bank write                            the bank SRAM samples the write
====  ====================================  ===========================================================================================

Each item passes through the event queue, in bus order. A bitmap write enters it as an entry with no copies and a counter read as an entry carrying its consumer, and each returns its credit when it leaves the queue. Because an event reads the bitmap SRAM at step 2 in bus order, events accepted before a bitmap write use the old word and later events the new one. The event queue is a flip-flop FIFO whose depth is the parameter ``QUEUE_DEPTH`` (12 by default).

Replication
~~~~~~~~~~~

The partition has LANES replication lanes, four as planned. The window holds the current and the next event, each with a 32-bit pending bitmap. In one cycle the pick-and-clear loop takes up to LANES copies, each into a different bank, first from the current event and then from the next event for banks still free. A consumer's copy of the next event waits until its copy of the current event has been written or dropped, so each ring holds events in arrival order. A pending consumer whose ring is full is dropped in the same cycle without taking a lane, and its drop counter counts it. Among the consumers of one event that want one bank, the lowest consumer number wins. A fixed order is enough, because the window does not advance until every pending bit of its current event has cleared. The next slot takes the queue head as soon as its own event has no pending bits, while the current event may still be writing.

The loop's state is the pending bits, the ring tails, the full flags and the bank of each ring's next slot, and it is updated each cycle. Nothing else lies inside the loop, and in particular it has no input from the drain. Events with an empty bitmap and bitmap writes leave the queue without taking a window slot.

Ring banks
~~~~~~~~~~

Each consumer has a ring of 32 entries striped over the four bank SRAMs (256 words of 128 bits each). Entry ``n`` of consumer ``c`` is word ``8c + n/4`` of bank ``(n + c) mod 4``. Consecutive copies to one consumer fall in consecutive banks. Rings are level after a reset, and stay level for consumers with the same subscriptions. Level rings spread one event over all four banks, because their consumer numbers differ, where entry ``n`` in bank ``n mod 4`` would put the whole event into one bank.

The ring pointers are a head, a tail and a written tail for each consumer. A ring counts as non-empty for the drain only for entries whose bank write has completed, which keeps a read from overtaking its write. A slot counts as free from the cycle its read is issued, and a ring is full when it holds 32 entries whose reads have not been issued. A copy is dropped only when its ring is full.

Drain and bank reservation
~~~~~~~~~~~~~~~~~~~~~~~~~~

The banks are single-port, and when a read and a write want one bank in one cycle the write takes priority. The pick decides which banks its copies will write, and that bank set is registered. In the next cycle the drain arbiter chooses round-robin among the non-empty rings whose head bank is not in that set, and its read reaches the bank on the same edge as those writes, one register stage after the choice. Each read word is registered in its channel and then enters the output queue.

The drain issues a read only while the output queue has room for it and for the reads already in flight, which lets the output queue cover the read pipeline. The queue has five entries, for the five cycles from a read's choice to its send. It sends at most one copy or reply per cycle to the drain port registers, and only while it holds a merger credit. A ``drain_ready`` pulse counts in the cycle it arrives, which keeps the merger loop at four cycles.

Counter reads and replies
~~~~~~~~~~~~~~~~~~~~~~~~~

The partition keeps one reply-pending bit per consumer, outside the event queue. A counter read leaves the queue only when both window slots are empty, so every drop of an event accepted ahead of it has been counted. It then sets its consumer's reply-pending bit and returns its credit. A read of a consumer whose bit is already set shares the pending reply. When the output queue has room, the drain reads the counter of a pending consumer, places the reply between copies and clears the bit. Replies are chosen at most every other cycle, so the arbiter's choice depends on registers only. The count is read at that choice, five cycles before the reply is sent, so a read that leaves the queue once its consumer's pending reply has been chosen gets a reply of its own.

Because a read never waits in the event queue for egress, a stalled egress port holds no bus credits. It costs only its own consumers' copies, which are dropped once their rings are full, and the other ports and the ingress keep running.

The 32 drop counters are 32 bits wide and wrap. Each keeps its low 7 bits and a pending carry, and one shared incrementer adds the carries into the high bits, which halves the counters' logic and keeps every reply exact. They are cleared by a core reset and on leaving BIST.

Bitmap clear and BIST
~~~~~~~~~~~~~~~~~~~~~

The SRAMs have no reset state. After every core reset and on leaving BIST the partition writes zero to all 256 bitmap words through the BIST write path, which takes 256 cycles, and only then sends ``QUEUE_DEPTH`` credit pulses, one per cycle. An event accepted at the ingress before then waits in the top. It reaches no consumer, since every bitmap word is then zero.

The partition's BIST engine runs March C- on its five SRAMs in parallel, with one comparator per SRAM. Its elements are w0, then r0 and w1 ascending, r1 and w0 ascending, r0 and w1 descending, r1 and w0 descending, and a final r0. At ten operations per word, one pass over 256 words takes 2,560 cycles, about 2.4 us. The test is run with all-zero and all-one words. ``bist_done`` rises only after the last compare has retired, and ``bist_fail`` is sticky and valid with done. Both hold while ``bist_run`` stays high and clear when it falls.

Size
~~~~

=================================================================  ===================  ===============
Partition unit                                                     Registers (plan)     Cells (plan)
=================================================================  ===================  ===============
input, bitmap stage, bitmap clear, event queue (12 entries)        2,400                5,000
window, pick loop, lanes, crossbar, bank registers                 1,500                5,000
ring pointers and drop counters                                    1,600                4,000
drain, output queue and replies                                    700                  2,000
BIST and control                                                   300                  1,500
buffers, clock tree, hold and repair                                                    4,500
total                                                              6,500                22,000
=================================================================  ===================  ===============

The figures above are estimates from the plan, which gives the top 16,000 cells of its own without a split by unit.

A level's placed cell count is every standard cell other than taps, row end caps, fill and decap, with the SRAMs and the partitions counted apart. ``make cell-breakdown`` sorts the cells of each level into the classes below by the instance names that the flow's commands give them, and stops with a failure on any cell that fits no class.

=====================  ==========================================================================================================
Class                  Cells
=====================  ==========================================================================================================
logic                  combinational cells from synthesis
scan flip-flops        flip-flops that the floorplan step swaps for scan flip-flops
other registers        flip-flops outside the chains (the reset synchronizers and the TAP), and every flip-flop before the swap
clock gates            ``ICG`` cells behind ``sfe_clock_gate``
clock buffers          buffers of the clock tree and the copies of its inverters (``clkbuf_``, ``delaybuf_``)
clock dummy loads      cells that the tree builder adds to balance its branches (``clkload``)
hold buffers           buffers from hold repair (``hold``, ``eco_hold_``)
repair buffers         buffers from slew, capacitance, wire length and setup repair (``place``, ``wire``, ``load_slew``, ``rebuffer``)
port buffers           ``input`` and ``output`` buffers at the ports, and the partition's scan output buffers
tie cells              tie cells, one for each constant load after ``repair_tie_fanout``
=====================  ==========================================================================================================

The partition figures below are from the database signed off in P11 and the top's from the database of T19 after the five rounds of its closing ECO, which sign-off passed. The synthesized columns are the netlists that those databases were built from.

=====================  ====================  ==============  ================  =======
Class                  Partition, synthesis  Partition, P11  Top, synthesis    Top, T19
=====================  ====================  ==============  ================  =======
logic                  18,937                17,101          13,815            12,424
scan flip-flops        0                     6,713           0                 10,384
other registers        6,713                 0               10,465            81
clock gates            86                    86              73                73
clock buffers          0                     955             0                 2,142
clock dummy loads      0                     339             0                 807
hold buffers           0                     7,617           0                 2,011
repair buffers         0                     1,244           0                 7,627
port buffers           0                     286             0                 709
tie cells              1                     0               2                 54
placed cells           25,737                34,341          24,355            36,312
planned                22,000                22,000          16,000            16,000
difference             +3,737                +12,341         +8,355            +20,312
taps and row end caps  0                     2,632           0                 3,770
fill and decap         0                     49,679          0                 137,241
=====================  ====================  ==============  ================  =======

The partition is 12,341 cells over its plan. Its registers came close to the planned 6,500, at 6,713. Its logic did not. Synthesis gave 18,937 combinational cells and 86 clock gates against about 11,000 in the plan, and the floorplan step's buffer removal brought them to 17,187, which is 6,187 over. Most of it is in the ring engine (replication, crossbar, ring pointers, drop counters, drain and output queue), which came to 17,533 generic cells in the trial synthesis of P1 against 11,000 cells planned for those units. The flow added 10,441 cells against the 4,500 planned, which is 5,941 over. Hold buffers are most of them. The clock tree brought 6,943 of them (P3), global routing 386 more (P4) and the ECO 288 (P8). The clock tree's 1,294 cells, 1,244 repair buffers and 286 port buffers make up the rest.

The top is 20,312 cells over its plan. Synthesis alone gave 24,355 cells, of which 10,465 are registers. They are the egress pipelines and output buffers (4,661), the mergers (4,396), the bus stages (643), the ingress (597) and the TAP, bus issue and reset (168), each buffer as deep as its loop. The flow removed 1,391 logic cells that synthesis wrote, most of them buffers, and added 13,348. Repair buffers are the largest share at 7,627, from slew, capacitance and wire length repair along the 834 um spine, 2,828 of them at global routing, where the repair keeps 30% of the slew limit free, and 16 in the closing ECO's first round. The clock tree takes 2,949 cells, 807 of them dummy loads, and there are 2,011 hold buffers. The clock tree brought 1,586, the steps up to the final database 1,213 more, and the first four rounds of the closing ECO 520. The fifth round moved the partitions' clock later, removed 1,318 and added 10. Of the 709 port buffers, most drive the four 139-bit egress ports, and the 54 tie cells are one for each constant load.

``make cell-breakdown`` also traces each hold buffer forward through logic and further hold buffers to the inputs that it feeds.

=====================  ==============  =======
Hold buffers feeding   Partition, P11  Top, T19
=====================  ==============  =======
scan inputs alone      3,705           113
SRAM inputs alone      2,056           0
data inputs alone      1,293           1,895
a partition input      0               3
several kinds          563             0
not traced             0               0
=====================  ==============  =======

In the partition, 3,705 hold buffers feed scan inputs alone. A shift path runs from one flip-flop's output straight to its neighbour's scan input with no logic on it, so the clock skew between the two, the 8 ps hold uncertainty and the derates all fall on the wire. Another 2,056 feed SRAM inputs, which the BIST mux alone cannot hold for the SRAM's 50 ps hold time. By unit, 675 end at the port registers in the partition's top module, mostly at the data inputs of the 128 bits of ``bus_data_q``, whose budgets count from the mean clock arrival. At the top, hold buffers end mostly at the mergers (1,127), which take the partitions' drain outputs, and at the ingress registers (690), which take the ingress ports. The closing ECO times the partitions' arcs 10% early to cover the gap between their fast view and the flat netlist, which adds buffers at the mergers, and the ingress input delays count from the mean arrival, with derates on both clock paths and no common part between them. The egress (159) and the bus stages (25) take most of the rest (T19). Before the fifth round, the mergers had 2,070 and the ingress 1,049 (T17). The partition's clock tree step for release 1.1 (see `Clock arrival in the partition`_) removes most of the partition's causes. P14 holds 1,149 hold buffers after routing and before its ECO, 287 at scan inputs, none at SRAM inputs and 854 at data inputs, of which 518 are in the partition's top module, and 27,873 cells against P11's 34,341. In release 1.1's release run R3 the partition (P16) holds 1,264 hold buffers, 399 at scan inputs, none at SRAM inputs and 857 at data inputs, and 27,990 cells. The top (T23) holds 3,330, at the mergers (1,442), the ingress registers (1,157) and egress (684), and 36,580 cells of its own. In the release run R4 the partition (P17) equals P16, and the top (T24) holds 3,195, at the mergers (1,442), the ingress registers (1,031) and egress (677), and 36,445 cells of its own. *Physical design of the top*, section *Clock distribution*, reasons that its port registers, which now lie nearer the mean arrival, account for much of the rise at the ingress and egress.

Throughput and latency
----------------------

A partition writes up to LANES copies per cycle, each into a different bank. With four lanes, a 32-copy event whose copies spread evenly puts eight copies in each bank and leaves the window in 8 cycles. One whose copies all fall in one bank takes 32 cycles, one per cycle. These figures hold whatever the drain does, because the drain takes only banks that no write needs in that cycle. With the two-event window, back-to-back events share cycles, and a k-copy event takes at least k/LANES cycles.

The drain waits only in a cycle in which the writes take the head bank of every ring that it could read. While all four banks are written it always waits. No head moves while it waits, so the head bank of a waiting ring is written in each cycle of the wait. That bank has 256 words, 8 for each of the 32 rings, and one of them holds the waiting head, so a wait ends within 255 cycles, at the latest when the rings' words in that bank are all full. With three lanes at least one bank is free in each cycle. A wait for room in the output queue or for a merger credit is flow control and is not counted here.

The egress rate is given in *Interface*, section *Throughput*. In the steady state of the power virus every ring is full, and each partition writes half a copy per cycle, as fast as its share of the port frees slots.

From the partition's input port to the first bank write takes 7 cycles without contention, one for each step of the pipeline. The partition's stage counts as built are given in the integration notes, section *Loop depths and stage counts*.

LANES is the sizing parameter. Four lanes are planned and three are accepted. It is set at the first synthesis to bring the partition nearest 22,000 placed cells, and its value and the counts that set it are given in the run table.

Floorplan
---------

The top is a rectangle of about 3:1, near 795 x 263 um. The partitions stand in two rows of four, the north row in R0 and the south row mirrored (MX) about a horizontal spine 55 um tall that holds all of the top's logic. Partition ``2k`` is in the north row and ``2k+1`` in the south row of column ``k``, counted from the west. The height is two partitions of 104 um and the spine, which is 263 um. The width is four partitions of 193 um and three gaps of about 7.7 um, which is 795 um and gives an aspect ratio of 3.02. The gaps between partitions in a row are channels and are at most 12 um wide. The spine is not a channel.

Ingress, the clock, the reset, the TAP and the top's scan inputs enter at the west end of the spine, and egress and the scan outputs leave at its east end, since top signals cannot cross a partition. The east end carries 592 pins (four egress ports of 139 and 36 scan outputs) in 55 um, which is about a third of the M4 and M6 tracks there. The bus and egress pipelines run along the spine, and each column's merger sits between its two partitions' drain pins.

Keep-out
~~~~~~~~

The thermal monitor's 35 x 35 um keep-out sits in the spine with its centre a third of the way from the west edge, near x = 265 um. It holds no cells, and no routing or power on M1 to M7, and no bump lies within 25 um of it. The broadcast bus and column 0's egress pass it above and below on M2, M4 and M6. Beside the keep-out 20 um of spine remains, which has about 1,280 tracks on those three layers (27.8, 20.8 and 15.6 per um) before power. The roughly 290 wires that pass (the bus of 145 and column 0's egress with its credit return) take about a quarter of them. This is what sets the spine at 55 um, the keep-out's 35 um and 10 um on each side.

Partition outline
~~~~~~~~~~~~~~~~~

A partition is near 193 x 104 um, set by 54% utilization. Utilization is the area of standard cells, taps and macros over the core area, as OpenROAD reports it, because with the SRAMs excluded a 3:1 top could not hold 84 um tall SRAMs. The five SRAMs of 16.72 x 84 um take 7,022 um², and 22,000 cells at an estimated 0.17 um² each take about 3,800 um². Together that is 10,800 um², which over 0.54 is 20,000 um². The height is the SRAM's 84 um and a 20 um band below it, and the width follows. The outline is reset from the placed cell area once it is known.

All partition pins are on the south edge in the partition's own frame, the edge that faces the spine, on M5. The bus pins sit toward the centre and the drain pins toward the channels. The five SRAMs stand upright against the north edge, each with its pin edge facing a logic channel.

=====================================  ==============================================================
x, west to east                        Contents
=====================================  ==============================================================
bank 0 (MY), channel A, bank 1 (R0)    channel A holds the registers and read mux of banks 0 and 1
bitmap SRAM (MY)                       pins face the centre
centre                                 input registers, bitmap stage, event queue, replication loop, lanes, crossbar, pointers, drop counters, drain arbiter, BIST
bank 2 (MY), channel B, bank 3 (R0)    channel B holds the registers and read mux of banks 2 and 3
=====================================  ==============================================================

The band between the SRAMs and the south edge carries the bus from the pins to the centre and the drain from the channels to the pins. The SRAMs block M1 to M4 and M5 runs north-south, so the crossbar reaches channel A over the bitmap SRAM and bank 1 (33.4 um) and channel B over bank 2 on M6 alone. Over the 84 um height of those macros M6 has 1,312 tracks at its 64 nm pitch. The wires to channel A are two banks' write ports of 138 bits and the 128-bit read word, about 410 in all, so M6 straps over those macros are capped to leave at least 600 tracks free.

Power
-----

Supply enters from alternating VDD and VSS bumps at a 50 um pitch over the whole top, with none within 25 um of the keep-out. Starting 25 um in from a corner, that is 16 by 5 sites, two of which fall within 25 um of the keep-out. The count is an estimate until the bump map is written. The top's grid is a dense M8 and M9 mesh over everything, fed from the bumps on M9, and a standard-cell grid in the spine that stops at the keep-out on M1 to M7. The partition grid uses M1 and M2 followpins and straps on M3, M5, M6 and M7, with its power pins on M7, where the top joins it from M8. Rows that end at an SRAM's halo stop just short of an M5 strap, so the partition's ECO extends each such M2 rail over the next strap beyond its row end and adds the grid's via stack there. Without it the cells at a row end fed their current through up to 5.3 um of rail, and the partition's drop was 0.61% (P10) instead of 0.46% (P11).

IR drop budget
~~~~~~~~~~~~~~

Static drop is linear in current, and the limit of 3% at 1.25 times power-virus power is therefore 2.4% at power-virus power, which is what is measured. The drops of the two levels add, and the budget is shared between them. Each share is measured per rail at the typical corner (0.7 V) on the power-virus run.

=======================================================  =========  ========
Share                                                    Limit      At 0.7 V
=======================================================  =========  ========
partition, from its M7 pins                              0.6%       4.2 mV
top, from the bumps to the partition pins and spine      1.8%       12.6 mV
both levels, at power-virus power                        2.4%       16.8 mV
both levels, at 1.25 times power-virus power             3.0%       21.0 mV
=======================================================  =========  ========

SRAM power
~~~~~~~~~~

Each SRAM counts 4 mW when accessed each cycle and 0.2 mW when idle. The power virus keeps every SRAM busy, which is 20 mW a partition and 160 mW for the engine. The kit's SRAM view charges 1.345 pJ on each clock edge whatever the access, which is 2.86 mW at 1.0625 GHz, so it can give neither figure. The flow derives a power view at build time from the kit's Liberty, with its timing unchanged and its power removed, and sign-off adds 4 mW to each SRAM instance. Each SRAM then counts 4 mW on the power-virus run and its power is counted once. The partition's macro power must read between 20 and 21 mW.

Power virus
~~~~~~~~~~~

The power virus is an event every cycle, every instrument subscribed by every consumer, random payloads and egress never stalled. Its run has two windows.

==============  ========================================  ==================  ==========================  ==================  ================================
Window          Span                                      Partition writes    Broadcast bus               Egress              Used for
==============  ========================================  ==================  ==========================  ==================  ================================
ring fill       from the bitmaps loaded to full rings     4 copies a cycle    one event in 8 cycles       nearly idle         combined IR tile map
steady state    after the rings are full                  0.5 copies a cycle  about one event a cycle     4 copies a cycle    power, IR, egress throughput
==============  ========================================  ==================  ==========================  ==================  ================================

A partition's rings hold 1,024 copies, and with four lanes the ring fill lasts about 256 cycles. Once the rings are full a copy to a full ring is dropped without taking a lane, so the window takes a new event every cycle.

Each level takes the activity for its power and IR checks from the window that gives it the higher power, which is the steady state at both levels. At the top the broadcast bus then carries an event and egress four copies in every cycle. A partition writes fewer copies in the steady state, but its bitmap SRAM is read and its window loads a new payload in every cycle, where the ring fill does so in every eighth cycle, and its drop counters count every dropped copy. Even the replication stage and the crossbar, under the densest straps, draw more in the steady state (1.67 mW and 1.14 mW, against 0.99 mW and 0.76 mW in the ring fill). The power check gave these figures on the partition's database of P9 and the top's database of T7.

=========  ============  =========  =================================================
Level      Window        Power      Note
=========  ============  =========  =================================================
partition  ring fill     30.52 mW
partition  steady state  40.65 mW   used by sign-off
top        ring fill     331.7 mW   6.5 mW in the top's own cells
top        steady state  354.4 mW   29.2 mW in the top's own cells, used by sign-off
=========  ============  =========  =================================================

The top counts each partition at the power of the partition's own sign-off run, here its steady-state 40.65 mW in both windows.

The project's own combined IR tile map reads each level's static voltages from both windows and takes each instance's higher drop of the two, so a cell that draws more in the ring fill still counts at that drop. On P9 and T7 the ring fill gave the higher drop at 3,676 of the partition's 86,657 cells on VDD and at none of the top's. The map reports the worst drop per 20 um tile on each rail, with both levels' drops added and scaled to 1.25 times power-virus power, against 3%. It fails when either window's voltages are missing or when the two windows hold different cells.

Timing budgets
--------------

The period of 941.176 ps less 28 ps of setup uncertainty leaves 913 ps for clock-to-output, logic, wire and setup, which is about 870 ps of nominal delay under 5% OCV. Port budgets count from the mean clock arrival at the port registers. Every minimum delay is zero, which makes each level meet hold on its own.

=======================================  ================  =================  ================================================================
Path                                     Budget outside    Left inside        Basis
=======================================  ================  =================  ================================================================
SRAM output to its register              240 ps            about 620 ps       218 ps clock-to-output with 10% derate, 50 ps for setup and skew
register to SRAM input                                     setup and hold     50 ps setup and 50 ps hold from the kit's view
ingress inputs                           380 ps            533 ps             the normalizer is adjacent
``s_axis_tready``                        380 ps            533 ps             a flip-flop and the reset gate
egress outputs                           470 ps            443 ps             the framers are across the die
``m_axisK_tready``                       470 ps            443 ps             registered at the east edge
partition inputs                         376 ps (40%)      537 ps             a register in the top and a register at the pin
partition outputs                        376 ps (40%)      537 ps             a register at the pin and a register in the top
``tms``, ``tdi``                         20 to 24 ns       16 ns              launched by the tester on the falling edge, with 4 ns of skew
``tdo``                                  10 ns             10 ns              launched on the falling edge, half of the 20 ns to the next rise
``scan_in``, ``scan_out``                4 ns (40%)        6 ns               the tester's share of the 10 ns shift cycle
``rst_n``                                941 ps bound                         asserts the reset synchronizer's clear, release retimed inside
``trst_n``                               10 ns bound                          asserts the TAP's clear, released while ``tms`` is high
=======================================  ================  =================  ================================================================

The SRAM figures come from the kit's typical-only abstract view, and the margins that rest on them are estimates. The SRAM's output is the tightest start point, and each SRAM output is registered at once, in its channel for the banks and at the event queue entry for the bitmap SRAM. Inputs to an SRAM come from registers beside it through one BIST mux, which cannot meet its 50 ps hold with a wire alone, and the bitmap SRAM's address and enables are decoded from the input registers at the south edge. The channels leave room for about five hold buffers per input.

Every partition port is registered inside the partition, and the top drives and receives it from registers in the spine. Each side of a partition port is therefore one register and a wire. The outside share is 40%, as at the adjacent ingress, which leaves the partition room for port registers placed some way from their pins.

The two resets assert asynchronously and are timed only by a bound on their assertion, since neither release needs a removal check. The ``run`` bit and the BIST status word cross between ``clk`` and ``tck`` through synchronizers, and each crossing wire is bounded to one ``clk`` period, so that a value settles before the next edge samples it. ``test_mode`` and ``scan_en`` are held by case analysis in all modes and are not timed as data. Each partition's ``clk`` pin is balanced at the top against the top's registers, using the insertion delay of the partition's timing view. The top's clock tree step then clocks the partitions later, one buffer at a time on the partition branch, since the bus paths into them have hold slack to spare and the drain paths out of them need it. It adds buffers while the worst drain path's hold slack at FF lies below the worst bus path's, and keeps a buffer only where the bus paths keep 20 ps of hold slack at FF and the drain paths 60 ps of setup slack at SS, both before timing repair.

Test
----

Full scan covers every core register. Each partition has four chains and the top has four of its own, each on its own pair of top ports, 36 chains in all. The chains of a level are stitched by location after placement, balanced within 10%, and end on no synchronizer's first stage. The partition's chains are stitched again once its clock tree is built, one clock leaf after another (see `Clock arrival in the partition`_). Clock gates are ``ICGx*_ASAP7_75t_R`` cells behind ``sfe_clock_gate``, with their test enable on ``scan_en``, which opens each gate while the chains shift. With the planned 6,500 registers a partition's chains are near 1,600 flip-flops each, which shift in about 16 us at 100 MHz.

The test access port is an IEEE 1149.1 controller with BYPASS, IDCODE, a BIST control register and a BIST status register, and no boundary-scan register. BIST starts when the control register's ``run`` bit is set and runs at speed on ``clk`` in all partitions at once. While it runs the core datapath of the top and of the partitions is held in reset, with the BIST engines and their status excepted, so ``s_axis_tready`` and every egress ``tvalid`` are low and the SRAM contents it destroys are never read as traffic. Clearing ``run`` ends BIST with the bitmap clear, as after a core reset.

The ``run`` bit crosses to ``clk`` through ``sfe_synchronizer`` as a level. Done and fail cross back to ``tck`` as one word. The 16-bit word is registered in ``clk``, only the AND of the eight done bits is synchronized, and the TAP captures the word once that is high. Fail can then not be read without its done.

Verification
------------

The self-checking top-level testbench checks the engine against a reference model written from this specification and *Interface*. The partitions are tested where they stand in the top's bench. The scoreboard checks each consumer's order, that delivered and dropped copies add up to subscribed copies, and the drop counters against the missing copies. It also fails any dropped copy unless at least 32 earlier undropped copies for that consumer were still undelivered when its event was accepted, so a ring that reports full too early is caught. A directed test fills one ring to exactly 32 copies with no drop. A second bench, ``sfe_counter_tb``, reads the drop counters of one consumer in each partition while they drop most of their copies, so that replies meet carries still waiting for the shared incrementer. It fails unless at least 20 reads arrive within 16 cycles after a counter's low bits wrap. Sign-off runs it in its coverage and mutant checks, and not in its bench check, which runs the design's own bench alone.

Assertions in the RTL check that no bank sees a read and a write in one cycle and that no ring holds more than 32 entries.

The run ``+test=workload`` is the power virus. It prints the following figures.

====================================  ================================================================
Figure                                Meaning
====================================  ================================================================
``egress_copies_per_cycle``           copies per cycle at egress over the steady state, at least 3.99
``power_from_ns``, ``power_to_ns``    the ring-fill window, read by the combined IR tile map
``steady_from_ns``, ``steady_to_ns``  the steady-state window, used for power, IR and the throughput figure
====================================  ================================================================

The project's own scripts cover what sign-off does not measure: a scan flush through every chain on the final netlists, a four-state simulation in which no control output is unknown after reset, flat timing across both levels, the combined IR tile map, and the floorplan and SLVT targets (SLVT at most 35% of cells at each level).

Reset of one domain
-------------------

=============  ==========================  ====================================================================================
Reset          Minimum length              Extent
=============  ==========================  ====================================================================================
``rst_n``      2 cycles of ``clk``         the core of the top and of all partitions, stretched to 32 cycles after release
``trst_n``     1 cycle of ``tck``          the test access port alone
=============  ==========================  ====================================================================================

Core reset
~~~~~~~~~~

The assertion of ``rst_n`` clears the reset synchronizer directly. A pulse of the minimum length is always seen, and the pin's length does not set the length of the core's reset. A pulse shorter than 2 cycles is outside the specification, and what the ports do during it is not defined. The top holds the core in reset for 32 cycles after the synchronized release, whatever the pin's length. Throughout, and in the first cycle of the reset, ``s_axis_tready`` and every ``m_axisK_tvalid`` are low, so no port accepts or offers a transfer while the logic behind it is in reset.

The partitions receive their reset through registers along the spine, and each enters and leaves reset some cycles after the top. Every loop that crosses the partition boundary (bus credits, the merger handshake and the egress credits) must lie wholly in reset for at least its round trip, so that no credit pulse from before the reset reaches a counter after it has been cleared. The 32 cycles must therefore cover the distribution delay plus the longest of those round trips. The distribution delay and the round trips are given in the integration notes, section *Loop depths and stage counts*.

A core reset empties every ring, queue, merger and egress buffer, clears the drop counters and the reply-pending bits, and zeroes the top's credit counters. An open configuration packet is lost, and after the reset configuration beats without the command mark are discarded. Each partition then clears its bitmap words in 256 cycles and returns its credits. The test access port keeps its instruction and its BIST control register.

A core reset while BIST runs stops the BIST engines and clears done and fail. Since ``run`` is still set in the TAP, BIST starts again from its first element when the core reset ends, and the status word reads zero until all partitions are done again.

Test reset
~~~~~~~~~~

``trst_n`` clears the test access port asynchronously. The instruction becomes IDCODE and the BIST control register is cleared, and nothing in the ``clk`` domain is reset. One cycle of ``tck`` is enough, because every TAP register clears at once and the only transfer to ``clk``, the ``run`` level, has no handshake to clear. If BIST was running, the cleared ``run`` bit reaches ``clk`` through its synchronizer, BIST stops, and the core leaves BIST through the bitmap clear. Otherwise traffic is unaffected. Entering the Test-Logic-Reset state with ``tms`` clears ``run`` in the same way, because the standard disables all test logic in that state.

A test reset can fall in any cycle of the ``run`` bit's transfer to ``clk``. The synchronizer then delivers either the old or the new level a cycle earlier or later, and both are safe, because entering and leaving BIST depend only on the level and leaving always passes through the bitmap clear.
