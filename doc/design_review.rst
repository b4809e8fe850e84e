Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases through it, and the cases that held were fixed in the plan. A second review of the plan added five cases. A case is serious where it loses or corrupts data, stops the engine, misses a stated figure or breaks a sign-off limit, and minor otherwise.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - With entry ``n`` in bank ``n mod 4``, level rings put a whole event in one bank. After reset a 32-copy event took 59 cycles against 8.
     - serious
     - Entry ``n`` of consumer ``c`` is word ``8c + n/4`` of bank ``(n + c) mod 4``.
     - ``+test=throughput``, 8 cycles for a 32-copy event from reset with the drain idle, measured 8
   * - 2
     - The drain's bank reservation masked the cycle after the pick, not the write's cycle, so a read and a write met on one single-port bank.
     - serious
     - Writes take priority. The pick's bank set is registered, and the drain's read reaches the bank on the same edge as those writes.
     - assertion of no read and write on one bank in one cycle, in every run, and ``+test=throughput`` with the drain reading
   * - 3
     - BIST ran under live traffic, and March data left on egress as copies under real consumer numbers.
     - serious
     - The core datapath is held in reset while BIST runs, and leaving BIST ends in the bitmap clear.
     - ``+test=bist``, BIST started in mid-traffic
   * - 4
     - With no reset state in the bitmap SRAM, an early event reached consumers that never subscribed, and unknown values reached the ring pointers.
     - serious
     - Every core reset is followed by a clear of all 256 bitmap words before the first credits, and the top's credit counters reset to zero.
     - ``+test=reset``, an event in the first cycle after reset, and the four-state simulation
   * - 5
     - ``s_axis_tready`` was still high in the first reset cycle, and a partition leaving reset late gave its counter 13 credits for 12 entries.
     - serious
     - ``s_axis_tready`` is gated by the synchronized reset, and the core reset is stretched to 32 cycles to cover every loop.
     - ``+test=reset`` and ``+test=transfer``
   * - 6
     - Round-trip buffers behind every loop and a stage at every column made the top 25,000 to 28,000 cells against 16,000.
     - serious
     - Stages only where a wire needs one, small merger buffers behind a credit loop, and the partition's output queue covering its read pipeline.
     - first synthesis of the top, counts in the run table: 21,074 cells after synthesis and 28,466 placed, still over the plan with every loop's buffer at its round trip (runs T2 and T3)
   * - 7
     - In the steady state a partition writes half a copy a cycle, so the power virus drove the crossbar at about an eighth of its rate.
     - serious
     - Power is taken over the ring-fill window and throughput over the steady state.
     - ``+test=workload`` prints both windows, and the power check uses the ring-fill window
   * - 8
     - The kit's SRAM view charges 2.86 mW whatever the access, so it gives neither 4 mW nor 0.2 mW.
     - serious
     - A power view without power is derived at build time, and sign-off adds 4 mW to each SRAM.
     - partition sign-off, macro power between 20 and 21 mW, measured 20.22 mW (run P5)
   * - 9
     - A bitmap write returned no credit, and twelve of them to one partition stopped the ingress for good.
     - minor
     - Every bus item passes through the event queue and returns one credit there.
     - ``+test=drops``, back-to-back configuration packets to one partition
   * - 10
     - With reads taking priority, a one-bank event took about 64 cycles against 32 and a spread event about 10 against 8.
     - serious
     - Writes take priority and the drain takes only banks that no write needs. A drain's wait ends within 255 cycles.
     - ``+test=throughput``, spread and one-bank events with the drain idle and reading, and the longest drain wait against its bound
   * - 11
     - A late miscompare could set fail after done, and the TAP could read done without fail.
     - minor
     - Done rises after the last compare retires, and the status crosses to ``tck`` as one word qualified by done.
     - ``+test=bist``, a fault in the last read element of one SRAM
   * - 12
     - A reset between the command and data beats left the data beat to be decoded as a command.
     - minor
     - After a reset unmarked configuration beats are discarded, and a packet of the wrong length is dropped.
     - ``+test=reset``, a reset between the command and data beats
   * - 13
     - The outline did not add up, and the crossbar crosses the bitmap SRAM and bank 1 on M6 alone, where the straps want the same tracks.
     - minor
     - The outline starts near 795 x 263 um with partitions near 193 x 104 um, and M6 straps over those macros leave at least 600 tracks free.
     - global-route congestion of the placed partition over those macros, in the run records (381 of 1,120 free M6 tracks used, no overflow, run P4), and the floorplan check in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 14
     - The IR check took power from the ring-fill window, when the broadcast bus carries one event in eight cycles and egress is idle, which understated the spine beside the keep-out.
     - serious
     - The combined IR tile map takes each instance's higher activity of the ring-fill and steady-state windows.
     - ``+test=workload`` windows, both levels' sign-off power and IR on the steady-state window, and ``make ir-map`` on both windows, 1.96% on VDD and 2.32% on VSS against 3% (T19 and P11, as in T17)
   * - 15
     - With one egress port stalled, counter reads to its consumers could wait in the event queue and use up its credits, stopping all 256 consumers.
     - serious
     - One reply-pending bit per consumer outside the event queue, and reads of one consumer share one reply until its count is read.
     - ``+test=stall``, port 0 stalled with counter reads to its consumers
   * - 16
     - Two merger entries could not cover the four registers of the drain handshake, so with backlog only in the north partitions egress gave two copies a cycle.
     - serious
     - ``drain_ready`` is a credit pulse per freed entry, and the merger holds four entries per partition.
     - ``+test=stall`` with backlog only in the north partitions, measured 4.00 copies per cycle
   * - 17
     - A ring reporting full at 8 entries passed every scoreboard check, since order and the drop counts still matched.
     - serious
     - The bench fails a dropped copy unless at least 32 earlier undropped copies for its consumer were undelivered when its event was accepted.
     - ``+test=drops``, with a ring filled to exactly 32
   * - 18
     - After reset the ingress could not tell a new packet from the rest of an old one. It either lost a first bitmap write or sent a false reply.
     - serious
     - Command beats are marked by ``tuser[0]``, and after reset only unmarked configuration beats are discarded.
     - ``+test=reset``, a bitmap write as the first packet and a reset between its beats

Verification findings
---------------------

Measuring the stated latencies and answering mutants gave four more cases after the reviews. They are kept in the same form.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 19
     - The latency from the partition's input port to the first bank write was counted from the pipeline's registers and not measured. With an extra register stage between the bitmap stage and the event queue, all nine bench runs still passed.
     - serious
     - The bench watches each partition's SRAMs and measures every event whose partition had no bitmap access and no bank write in the 16 cycles before its bitmap read, from that read to its first bank write. The bench cannot see the partition's port, so the two cycles up to the read (the port register and the read itself) are taken from the RTL, where the read address comes straight from the port register. Every run ends with one event to every consumer of an idle engine, and a run whose longest first write is over 7 cycles fails.
     - every bench run, figure ``first_write_cycles``, 7 in all nine runs at both levels (``signoff run signoff/sfe_partition.toml --only lock,design,bench`` and ``signoff run signoff/sfe.toml --only lock,design,bench``). ``make fixed-latency-bad`` adds the register stage to a copy of the RTL, and the workload run then measures 8 and fails.
   * - 20
     - No run checked that the pick-and-clear loop closes in one cycle. A loop that picks every other cycle failed only the rate checks of ``+test=workload`` and ``+test=throughput``, which do not point at the loop.
     - serious
     - Every run measures the closest pair of writes of one event into one bank, which are picked one after the other, and fails above 1 cycle.
     - every bench run, figure ``pick_loop_cycles``, 1 in all nine runs at both levels (same runs as case 19). In ``make fixed-latency-bad`` a loop that picks every other cycle measures 2 and fails, with a first write of 8 cycles as well.
   * - 21
     - A drop counter whose high bits take the shared carry update meant for another consumer differs from the right count only after a low part wraps at 128 drops. The partition's mutant draw holds such a case, with consumer 1 served in place of consumer 0.
     - serious
     - None in the design. ``+test=drops`` drops more than 128 copies for consumer p alone in partition p, then more than 128 for every consumer, and reads every counter each time.
     - ``+test=drops``, which catches that mutant in ``signoff run signoff/sfe_partition.toml --only lock,design,bench,mutants``, where 30 of 30 and 20 of 20 mutants are caught
   * - 29
     - A reply taken while its counter's carry still waits for the shared incrementer must add that carry. No run read a counter in the 32 cycles after its low 7 bits wrapped, so a reply that subtracted the carry in place of adding it passed every run.
     - serious
     - None in the design. The second bench, ``sfe_counter_tb``, streams events to one consumer in each partition while its port takes a quarter of the cycles, so that consumer drops most copies and wraps about every 150 cycles, and every fourth beat reads one of these counters. It fails unless at least 20 reads are accepted within 16 cycles after the event that wrapped their counter.
     - ``sfe_counter_tb``, runs ``+seed=1`` and ``+seed=2``, 41 such reads of 600 in each, in the coverage and mutant checks of ``signoff run signoff/sfe.toml --only lock,design,bench,coverage,mutants`` (run M2). With the reply subtracting the carry, the mutant check stops at its run without a mutant, where the first wrong reply gives 4294967172 against 122 to 197. With the consumers left unsubscribed, the bench finds no read after a wrap and fails.

Review of the clock plan for release 1.1
----------------------------------------

The partition's clock tree step and the top's partition offset changed for release 1.1 (see *Specification*, sections *Clock arrival in the partition* and *Timing budgets*). A review of the changed plan by an engineer who had no part in the change gave the cases below. They are kept in the same form, with the runs that settle them.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 22
     - Each SRAM's clock runs from the register tree's root through a long wire that the clock tree step estimates and sign-off checks only at clock pins and against the Liberty limits. A slow or crowded branch could break the clock slew limit or move the lead.
     - serious
     - None in the plan. The lead and the slew are read on the routed and extracted partition.
     - P14's sign-off, whose clocks and electrical checks pass with 37.6 ps of clock slew against 60 ps. The same run found the SRAM clock nets without parasitics, since the step had named them after their buffers. The nets now take names of their own, and P15's sign-off passes parasitics, clocks and electrical with 37.6 ps of clock slew
   * - 23
     - The lead was first stated before the register tree's root was trimmed, which moves the SRAMs with the ungated registers. The derivation also left out the data path's early derate and the derate on the launching register's clock path.
     - moderate
     - The specification states the lead after the trim, 44 to 51 ps at FF and 106 to 116 ps at SS in P14, and derives the need of about 30 ps at FF with both derates. The SRAM's 10% derate acts on its delays and not on its 50 ps setup and hold, which the specification now says.
     - P14's clock tree step, read in an STA session of its own
   * - 24
     - The SRAM's figures rest on its typical-only view, which has no pulse width limit and gives 196 ps of clock-to-output at FF with the derate.
     - minor
     - The margins that rest on the view are marked as estimates.
     - none beyond the view
   * - 25
     - Trimming the register tree's root moves the port registers earlier against the mean arrival, and one that was already early could pass the 5% bound of the port register skew.
     - moderate
     - None in the plan.
     - the clocks check of P14's and P15's sign-off, which passes with a port register skew of 29.2 ps against 47.06 ps
   * - 26
     - Within a leaf the restitched chains run from the latest clock arrival to the earliest, so each hop between leaves leaves a leaf at its earliest flip-flop and enters the next at its latest, which is the worst direction for hold.
     - moderate
     - Not changed. The reversed order, or leaves ordered by their arrival, has not been run.
     - P14's clock tree step, 242 hold buffers at scan inputs against 3,245 for the stock step
   * - 27
     - The top's offset first guarded only the bus inputs and the drain outputs, with 20 ps of hold margin on the paths in, measured before repair on estimated wires and views. Moving the partitions later also costs ``drain_ready``, ``rst_n`` and ``bist_run`` hold and ``bus_credit``, ``bist_done`` and ``bist_fail`` setup, and flat timing read the bus paths about 10 ps below the fast view in T19.
     - serious
     - Every functional pin of the partitions is guarded, through each pin's own slack. The margin stays at 20 ps, since a 30 ps margin took no buffer on T21's first clock tree step and left 2,170 hold buffers there.
     - ``make flat-timing`` on T23 and P16, the release run R3, which passes in every mode with +10.4 ps of setup at SS and +2.7 ps of hold at FF. The top's own sign-off of T23 passes ``slack`` and ``clocks`` with +2.7 ps of hold at FF
   * - 28
     - With three ECO rounds fewer, nothing yet shows that the top keeps release 1.0's slack, hold buffer count and flat timing.
     - moderate
     - The goals of release 1.1 are in the sign-off configurations and the project's scripts, so that a run that misses them fails.
     - T23's sign-off and own scripts in the release run R3. Sign-off failed the setup goal by 0.19 ps (+21.18 ps against +21.37 ps) and ``make cell-breakdown`` failed the hold buffer goal (3,330 against 2,011), and both stand in ``signoff/pending``. Flat timing passes its goals. ``make cell-breakdown-bad`` fails a database with one hold buffer over its goal, and ``make flat-timing-goal-bad`` failed all six modes and corners of P15's and the top's netlists against goals of 1,000 ps

