package sfe_model;

  localparam int CONSUMERS = 256;
  localparam int PARTITIONS = 8;
  localparam int RING_DEPTH = 32;

  typedef struct {
    logic [127:0] payload;
    longint accepted;
    int delivered_before;
  } copy_entry;

  typedef struct {
    longint accepted;
    bit shared;
  } read_entry;

  typedef struct {
    int consumer;
    longint read_accepted;
    longint sent;
    logic [31:0] count;
  } reply_entry;

  class sfe_reference;

    logic [127:0] bitmap [PARTITIONS][256];
    copy_entry pending [CONSUMERS][$];
    read_entry reads [CONSUMERS][$];
    longint drop_times [CONSUMERS][$];
    reply_entry replies [$];
    int delivered [CONSUMERS];
    int dropped [CONSUMERS];

    // configuration packet in progress
    bit packet_open;
    logic [127:0] command;
    logic [127:0] data_word;
    int beats;

    // totals
    longint events;
    longint copies;
    longint copies_delivered;
    longint copies_dropped;
    longint copies_flushed;
    longint replies_checked;
    longint bitmap_writes;
    longint counter_reads;
    longint packets_dropped;
    longint beats_discarded;

    int errors;
    longint now;

    function new();
      errors = 0;
      events = 0;
      copies = 0;
      copies_delivered = 0;
      copies_dropped = 0;
      copies_flushed = 0;
      replies_checked = 0;
      bitmap_writes = 0;
      counter_reads = 0;
      packets_dropped = 0;
      beats_discarded = 0;
      now = 0;
      clear_state();
    endfunction

    function void error(string message);
      errors++;
      $display("ERROR cycle %0d: %s", now, message);
    endfunction

    function void clear_state();
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int w = 0; w < 256; w++) begin
          bitmap[p][w] = '0;
        end
      end
      for (int c = 0; c < CONSUMERS; c++) begin
        copies_flushed += pending[c].size();
        pending[c].delete();
        reads[c].delete();
        drop_times[c].delete();
        delivered[c] = 0;
        dropped[c] = 0;
      end
      replies.delete();
      packet_open = 0;
      beats = 0;
    endfunction

    // replies already seen are judged first, with every copy still in flight counted as possibly dropped
    function void core_reset();
      check_replies();
      clear_state();
    endfunction

    function logic [31:0] subscribers(int partition, int instrument);
      logic [127:0] word;
      word = bitmap[partition][instrument / 4];
      return word[32 * (instrument % 4) +: 32];
    endfunction

    // ingress

    function void ingress(logic [127:0] data, logic [10:0] user, bit last, longint cycle);
      now = cycle;
      if (!user[10]) begin
        if (packet_open) begin
          error("testbench sent an event inside an open configuration packet");
        end
        accept_event(data, user[9:0], cycle);
      end else if (user[0]) begin
        if (packet_open) begin
          packets_dropped++;
        end
        packet_open = 1;
        command = data;
        beats = 1;
        if (last) begin
          close_packet(cycle);
        end
      end else if (packet_open) begin
        beats++;
        if (beats == 2) begin
          data_word = data;
        end
        if (last) begin
          close_packet(cycle);
        end
      end else begin
        beats_discarded++;
      end
    endfunction

    function void accept_event(logic [127:0] payload, int instrument, longint cycle);
      logic [31:0] slice;
      int consumer;
      events++;
      for (int p = 0; p < PARTITIONS; p++) begin
        slice = subscribers(p, instrument);
        for (int j = 0; j < 32; j++) begin
          if (slice[j]) begin
            consumer = 32 * p + j;
            pending[consumer].push_back('{payload, cycle, delivered[consumer]});
            copies++;
          end
        end
      end
    endfunction

    function void close_packet(longint cycle);
      int opcode;
      int word;
      opcode = command[3:0];
      word = command[15:8];
      packet_open = 0;
      if (opcode == 1 && beats == 2) begin
        bitmap[command[6:4]][word] = data_word;
        bitmap_writes++;
      end else if (opcode == 2 && beats == 2) begin
        for (int p = 0; p < PARTITIONS; p++) begin
          bitmap[p][word] = data_word;
        end
        bitmap_writes++;
      end else if (opcode == 3 && beats == 1) begin
        reads[command[23:16]].push_back('{cycle, 1'b0});
        counter_reads++;
      end else begin
        packets_dropped++;
      end
    endfunction

    // egress

    function void egress(int port, logic [127:0] data, logic [8:0] user, longint cycle);
      int consumer;
      int position;
      read_entry read;
      now = cycle;
      consumer = user[7:0];
      if (consumer / 64 != port) begin
        error($sformatf("consumer %0d left on egress port %0d, expected port %0d", consumer, port, consumer / 64));
      end
      if (user[8]) begin
        if (data[127:32] != '0) begin
          error($sformatf("reply for consumer %0d has nonzero bits above the count: %h", consumer, data));
        end
        if (reads[consumer].size() == 0) begin
          error($sformatf("reply for consumer %0d (count %0d) without an outstanding counter read", consumer, data[31:0]));
          return;
        end
        read = reads[consumer].pop_front();
        for (int i = 0; i < reads[consumer].size(); i++) begin
          reads[consumer][i].shared = 1;
        end
        replies.push_back('{consumer, read.accepted, cycle, data[31:0]});
        return;
      end
      position = -1;
      for (int i = 0; i < pending[consumer].size(); i++) begin
        if (pending[consumer][i].payload == data) begin
          position = i;
          break;
        end
      end
      if (position < 0) begin
        error($sformatf("copy for consumer %0d on port %0d matches no outstanding event (payload %h, %0d outstanding)",
                        consumer, port, data, pending[consumer].size()));
        return;
      end
      for (int i = 0; i < position; i++) begin
        drop(consumer, pending[consumer].pop_front());
      end
      void'(pending[consumer].pop_front());
      delivered[consumer]++;
      copies_delivered++;
    endfunction

    // a copy may be dropped only when its ring is full. Every copy in the
    // ring was accepted earlier and is still undelivered, so at least 32
    // earlier undropped copies must have been undelivered at acceptance.
    function void drop(int consumer, copy_entry entry);
      int waiting;
      waiting = delivered[consumer] - entry.delivered_before;
      if (waiting < RING_DEPTH) begin
        error($sformatf("copy for consumer %0d of the event accepted in cycle %0d was dropped with %0d earlier copies undelivered",
                        consumer, entry.accepted, waiting));
      end
      dropped[consumer]++;
      drop_times[consumer].push_back(entry.accepted);
      copies_dropped++;
    endfunction

    function void resolve_all();
      for (int c = 0; c < CONSUMERS; c++) begin
        while (pending[c].size() > 0) begin
          drop(c, pending[c].pop_front());
        end
        foreach (reads[c][i]) begin
          if (!reads[c][i].shared) begin
            error($sformatf("counter read of consumer %0d accepted in cycle %0d got no reply", c, reads[c][i].accepted));
          end
        end
        reads[c].delete();
      end
      check_replies();
    endfunction

    // a reply counts every drop of an event accepted ahead of its read, and
    // may count drops of later events accepted before the reply left.
    function void check_replies();
      int consumer;
      longint lower;
      longint upper;
      foreach (replies[r]) begin
        consumer = replies[r].consumer;
        lower = 0;
        upper = 0;
        foreach (drop_times[consumer][i]) begin
          if (drop_times[consumer][i] < replies[r].read_accepted) begin
            lower++;
          end
          if (drop_times[consumer][i] < replies[r].sent) begin
            upper++;
          end
        end
        foreach (pending[consumer][i]) begin
          if (pending[consumer][i].accepted < replies[r].sent) begin
            upper++;
          end
        end
        if (replies[r].count < lower || replies[r].count > upper) begin
          error($sformatf("drop counter of consumer %0d read in cycle %0d gave %0d, expected %0d to %0d",
                          consumer, replies[r].read_accepted, replies[r].count, lower, upper));
        end
        replies_checked++;
      end
      replies.delete();
    endfunction

    function int outstanding();
      int total;
      total = 0;
      for (int c = 0; c < CONSUMERS; c++) begin
        total += pending[c].size() + reads[c].size();
      end
      return total;
    endfunction

    function void summary();
      $display("model: %0d events, %0d copies, %0d delivered, %0d dropped, %0d flushed by resets",
               events, copies, copies_delivered, copies_dropped, copies_flushed);
      $display("model: %0d bitmap writes, %0d counter reads, %0d replies checked, %0d packets dropped, %0d beats discarded",
               bitmap_writes, counter_reads, replies_checked, packets_dropped, beats_discarded);
    endfunction

  endclass

endpackage
