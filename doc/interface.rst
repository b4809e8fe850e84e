Interface
=========

The subscription fan-out engine (``sfe``) takes normalized market-data events on one AXI4-Stream ingress port and delivers a copy of each event to every consumer subscribed to its instrument, on four AXI4-Stream egress ports. It serves 256 consumers through eight identical partitions (``sfe_partition``, instances ``partition0`` to ``partition7``), each serving 32 consumers. Partition ``p`` serves consumers ``32p`` to ``32p+31``, and partitions ``2k`` and ``2k+1`` feed egress port ``k``.

Every port below is sampled or driven on the rising edge of ``clk``, except the test access port, which works on ``tck``.

Top-level ports
---------------

=========================  =========  =====  ==================================================================
Port                       Direction  Width  Description
=========================  =========  =====  ==================================================================
``clk``                    in         1      core clock, 941.176 ps in functional and BIST modes, 10 ns in scan shift
``rst_n``                  in         1      core reset, active low, asynchronous assertion
``s_axis_tdata``           in         128    ingress payload
``s_axis_tuser``           in         11     ``[9:0]`` instrument (events) or beat marks (configuration), ``[10]`` configuration flag
``s_axis_tlast``           in         1      last beat of a configuration packet, ignored on events
``s_axis_tvalid``          in         1      ingress valid
``s_axis_tready``          out        1      ingress ready, low during and in the first cycle of every core reset
``m_axisK_tdata``          out        128    egress payload, ``K`` = 0 to 3
``m_axisK_tuser``          out        9      ``[7:0]`` consumer, ``[8]`` reply flag
``m_axisK_tvalid``         out        1      egress valid
``m_axisK_tready``         in         1      egress ready
``tck``                    in         1      test clock, 25 MHz, asynchronous to ``clk``
``trst_n``                 in         1      test reset, active low, asynchronous
``tms``                    in         1      test mode select
``tdi``                    in         1      test data in
``tdo``                    out        1      test data out, changes on the falling edge of ``tck``
``test_mode``              in         1      held high in scan modes, low in functional use
``scan_en``                in         1      scan shift enable
``scan_in``                in         36     scan chain inputs
``scan_out``               out        36     scan chain outputs
=========================  =========  =====  ==================================================================

Scan chains 0 to 3 are the top's own. Chains ``4 + 4p`` to ``7 + 4p`` are the four chains of partition ``p``. In functional use ``test_mode`` and ``scan_en`` are held low, and the RTL drives every ``scan_out`` bit low until the chains are stitched.

Events
------

An event is a single beat with ``s_axis_tuser[10]`` clear. ``tuser[9:0]`` is the instrument (0 to 1,023) and ``tdata`` the payload, which the engine never inspects. ``tlast`` is ignored on events. Every consumer whose bitmap bit is set for the instrument receives one copy of the event on the egress port of its partition pair, with ``tdata`` equal to the payload, ``tuser[7:0]`` the consumer and ``tuser[8]`` clear.

Copies to one consumer leave in the order in which their events were accepted at ingress. Copies to different consumers, and replies, have no defined order between them.

Configuration packets
---------------------

A configuration packet has ``tuser[10]`` set on every beat and ends with ``tlast``. Its first beat is a command beat, marked by ``tuser[0]`` set. Every following beat of the packet is a data beat, with ``tuser[0]`` clear. ``tuser[9:1]`` is ignored on configuration beats.

Command beat fields:

=================  ======================================================================
Bits of ``tdata``  Field
=================  ======================================================================
``[3:0]``          opcode: 1 bitmap write to one partition, 2 bitmap write to all partitions, 3 counter read
``[6:4]``          partition, for opcode 1
``[15:8]``         bitmap word, for opcodes 1 and 2
``[23:16]``        consumer (0 to 255), for opcode 3
other              ignored
=================  ======================================================================

=========================  ======================  =========================================================
Command                    Beats                   Effect
=========================  ======================  =========================================================
bitmap write, one          command, data (tlast)   the data beat is written to bitmap word ``[15:8]`` of partition ``[6:4]``
bitmap write, all          command, data (tlast)   the data beat is written to bitmap word ``[15:8]`` of every partition
counter read               command (tlast)         one reply with the consumer's drop count, on its egress port
=========================  ======================  =========================================================

A packet whose opcode is not 1, 2 or 3, or whose length differs from the table, is consumed and dropped without effect. A command beat that arrives while a packet is still open (no ``tlast`` seen yet) ends the open packet, which is dropped, and starts a new one. An event that arrives while a packet is open also ends it, and the packet is dropped while the event is taken. A data beat with no packet open is discarded.

Bitmap word ``w`` of a partition holds instruments ``4w`` to ``4w+3``. Instrument ``i``'s 32-bit bitmap is ``word[32*(i mod 4) +: 32]``, and bit ``j`` of it subscribes consumer ``32p + j`` of that partition.

Replies
-------

A counter reply leaves on egress port ``c / 64`` for consumer ``c``, with ``tuser[8]`` set, ``tuser[7:0] = c``, ``tdata[31:0]`` the consumer's drop count and ``tdata[127:32]`` zero. The count includes every drop of an event accepted ahead of the read. It may also include drops of events accepted after the read. Reads of one consumer share one reply until the count for that reply is read, so two reads can give one reply. A read after that gets a reply of its own, even before the first reply leaves. The drop counters are 32 bits wide, wrap, and are cleared only by a core reset or by leaving BIST.

Drops
-----

Each consumer's ring holds 32 copies. A copy is dropped only when its consumer's ring holds 32 copies that have not started to drain, and every drop adds one to that consumer's drop counter. A consumer whose copies arrive faster than its port takes them, for example because the port is stalled, keeps its ring full and loses only its own copies. Consumers on other ports are not slowed by it beyond the bus bandwidth that each event takes, and those on its port share the port with it round-robin.

Throughput
----------

A partition writes up to four copies per cycle, one per ring bank. With the drain reading, an event of 32 copies spread evenly over the banks takes 8 cycles of the replication stage, and one whose copies all fall in one bank takes 32. Each egress port delivers one copy or reply per cycle while its ``tready`` is high and either partition of its pair has one ready to send. A partition's drain waits while copies are written to every bank that it could read, at most 255 cycles, so the engine delivers four copies per cycle in the steady state.

Requests that meet
------------------

================================================================  ===============================================================================================================
Case                                                              Outcome
================================================================  ===============================================================================================================
bitmap write and events in flight on one word                     bus order: events accepted before the write use the old word, later ones the new word
bitmap write to one partition while an event is in flight         as above, per partition, since every partition keeps bus order
counter read and an increment of that counter in one cycle        the increment is counted if its event was accepted ahead of the read, else either outcome
two reads of one consumer before the count for its reply is read  one reply. A read after that gets a reply of its own, even before the first reply leaves
drain read and a copy's write on one bank in one cycle            never happens: the write takes the bank, and the drain picks another ring or waits
two copies for one bank in one cycle                              one is written, the other waits a cycle, order per consumer kept
reply and copy on one egress port                                 either order; replies are placed between copies
north and south partition on one egress port                      round-robin between them, each with at least half the port when both have data
BIST and traffic                                                  ingress stalls and egress stops while BIST runs, and traffic resumes only after the bitmap clear that follows
core reset and a configuration packet                             the open packet is lost, and beats without the command mark are discarded until a command beat or event arrives
test reset during BIST                                            BIST stops, and the core leaves BIST through the bitmap clear
================================================================  ===============================================================================================================

Resets
------

``rst_n`` is the core reset. It must be held low for at least 2 cycles of ``clk``. Its assertion reaches the reset synchronizer asynchronously, and the top then holds the core in reset for 32 cycles after the synchronized release, so every pipeline, credit loop and merger handshake is cleared whatever the pin's length. During that time and in its first cycle ``s_axis_tready`` is low and every ``m_axisK_tvalid`` is low. After the reset each partition writes zero to its 256 bitmap words, which takes 256 cycles, and only then returns its bus credits. Events accepted before then wait in the top, and an event accepted in the first cycle after reset reaches no consumer. The drop counters are zero and every ring is empty. ``rst_n`` does not reset the test access port.

``trst_n`` is the test reset. It must be held low for at least one cycle of ``tck``. It resets the test access port alone: the instruction becomes IDCODE and the BIST control register is cleared. If BIST was running it stops, and the core leaves BIST through the bitmap clear. Traffic is otherwise unaffected. Entering Test-Logic-Reset through ``tms`` has the same effect on the test access port as ``trst_n``.

A core reset while ``run`` is set aborts BIST and restarts it once the reset ends, and the status word reads zero until the new run is done.

Test access port
----------------

The port has the IEEE 1149.1 TAP controller, with a 4-bit instruction register that captures ``0001``. It has no boundary-scan register, so SAMPLE, PRELOAD and EXTEST are not provided, and their codes select the bypass register like every code that the table does not list.

=================  ===========  =====  ======================================================================
Instruction        Code         Bits   Data register
=================  ===========  =====  ======================================================================
IDCODE             ``0001``     32     ``0x15FE0001`` (version 1, part ``0x5FE0``)
BIST_CONTROL       ``0010``     1      bit 0 ``run``, BIST runs while it is set, Capture-DR loads ``run``
BIST_STATUS        ``0011``     16     ``[15:8]`` done, ``[7:0]`` fail, one bit per partition, read only
BYPASS             ``1111``     1      bypass
other              any          1      bypass
=================  ===========  =====  ======================================================================

BIST starts when ``run`` is set, and the core stays in BIST until ``run`` is cleared. The ingress and egress ports close within four cycles of the synchronized ``run`` level, and events in flight then are lost, as in a core reset. After BIST the ingress may take beats during the bitmap clear, and they wait in the top. While it runs the core datapath of the top and of every partition is held in reset. Each partition runs March C- on its five SRAMs in parallel and raises its done bit after its last compare has retired, with fail set if any compare missed. The status word crosses to ``tck`` as one word when every partition is done, and reads as zero before then. Clearing ``run`` ends BIST with a bitmap clear, as after a core reset.

Partition ports
---------------

==================  =========  =====  ===============================================================================================================
Port                Direction  Width  Description
==================  =========  =====  ===============================================================================================================
``clk``             in         1      core clock
``rst_n``           in         1      synchronous reset, active low, from a register in the top
``bus_valid``       in         1      bus item valid
``bus_kind``        in         2      0 event, 1 bitmap write, 2 counter read
``bus_index``       in         10     instrument, bitmap word (``[7:0]``) or consumer (``[4:0]``), bits that the item's kind does not use are ignored
``bus_data``        in         128    payload or bitmap word, bits that the item's kind does not use are ignored
``bus_credit``      out        1      one pulse for each event queue entry freed
``drain_valid``     out        1      copy or reply valid
``drain_reply``     out        1      the item is a counter reply
``drain_consumer``  out        5      local consumer
``drain_data``      out        128    payload, or the count in ``[31:0]`` with zeros above
``drain_ready``     in         1      one pulse for each merger entry freed
``bist_run``        in         1      BIST run, synchronized in the top
``bist_done``       out        1      BIST done
``bist_fail``       out        1      BIST fail, valid with done
``test_mode``       in         1      scan mode
``scan_en``         in         1      scan shift enable
``scan_in``         in         4      scan chain inputs
``scan_out``        out        4      scan chain outputs
==================  =========  =====  ===============================================================================================================

Every partition port is registered inside the partition, with no logic between a pin and its first or last flip-flop.

The bus is credit controlled. The top holds one credit counter per partition, reset to zero. After each reset, and after leaving BIST, the partition sends one ``bus_credit`` pulse per event queue entry once its bitmap clear is done. The top issues a bus item only when every partition that it addresses holds a credit, and each item returns exactly one pulse, when it leaves the partition's event queue.

The drain is also credit controlled. The partition resets its count of merger entries to 4, sends a copy or reply only while the count is above zero, and adds one for each ``drain_ready`` pulse. Four entries cover the loop from a merger entry being freed to its refill (top ready register, partition input register, partition output register, merger entry), so a partition can drain one copy per cycle.
