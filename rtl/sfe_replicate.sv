module sfe_replicate #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    head_valid,
  input  logic [1:0]              head_kind,
  input  logic [127:0]            head_payload,
  input  logic [31:0]             head_bitmap,
  input  logic [4:0]              head_consumer,
  output logic                    head_pop,
  output logic                    counter_read,
  output logic [4:0]              counter_read_consumer,
  input  logic [31:0]             full,
  input  logic [31:0][3:0]        write_bank,
  input  logic [31:0][4:0]        tail,
  output logic [31:0]             write,
  output logic [31:0]             drop,
  output logic [LANES-1:0]        lane_valid,
  output logic [LANES-1:0][3:0]   lane_bank,
  output logic [LANES-1:0][7:0]   lane_address,
  output logic [LANES-1:0][127:0] lane_payload
);

  // checks start once a reset has arrived, since the partition's reset is itself a register
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  localparam logic [1:0] KIND_EVENT = 2'd0;
  localparam logic [1:0] KIND_COUNTER_READ = 2'd2;

  logic [31:0]       pending_current;
  logic [31:0]       pending_next;
  logic [1:0][127:0] payload;
  logic              current_slot;

  logic        window_empty;
  logic        next_free;
  logic        head_copies;
  logic        load;

  logic [31:0]      eligible_next;
  logic [31:0]      request_current;
  logic [31:0]      request_next;
  logic [3:0][31:0] current_grant;
  logic [3:0][31:0] next_grant;
  logic [3:0]       current_busy;
  logic [3:0]       current_single;
  logic [3:0]       next_busy;
  logic [3:0]       bank_busy;
  logic [3:0]       bank_taken;
  logic [3:0][31:0] current_taken;
  logic [3:0][31:0] next_taken;
  logic [31:0]      current_write;
  logic [31:0]      next_write;
  logic [31:0]      current_left;
  logic [31:0]      next_left;
  logic [31:0]      loaded;
  logic             current_done;

  logic [3:0][7:0] copy_address;
  logic [LANES-1:0]       lane_valid_next;
  logic [LANES-1:0][7:0]  lane_address_next;
  logic [LANES-1:0]       lane_from_next;

  // The prefix is built in five doubling steps, so the pick stays log-depth.
  function automatic logic [31:0] first_set(input logic [31:0] value);
    logic [31:0] up_to;
    up_to = value;
    for (int shift = 1; shift < 32; shift = shift * 2) begin
      up_to = up_to | (up_to << shift);
    end
    return value & ~(up_to << 1);
  endfunction

  function automatic logic [4:0] index_of(input logic [31:0] onehot);
    logic [4:0] index;
    index = '0;
    for (int c = 0; c < 32; c++) begin
      if (onehot[c]) begin
        index = index | 5'(c);
      end
    end
    return index;
  endfunction

  function automatic logic at_most_one(input logic [31:0] value);
    logic [31:0] any;
    logic [31:0] several;
    any = value;
    several = '0;
    for (int width = 16; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        several[i] = several[2*i] | several[2*i+1] | (any[2*i] & any[2*i+1]);
        any[i] = any[2*i] | any[2*i+1];
      end
    end
    return !several[0];
  endfunction

  // window state
  assign window_empty = ~|pending_current;
  assign next_free = ~|pending_next;

  // head pop
  assign head_copies = head_kind == KIND_EVENT && |head_bitmap;

  // A counter read leaves the queue only with the window empty, so its reply counts every drop of the events ahead of it.
  always_comb begin
    head_pop = 1'b0;
    if (head_valid && !reset) begin
      if (head_copies) begin
        head_pop = next_free;
      end else if (head_kind == KIND_COUNTER_READ) begin
        head_pop = window_empty;
      end else begin
        head_pop = 1'b1;
      end
    end
  end

  assign load = head_pop && head_copies;
  assign counter_read = head_pop && head_kind == KIND_COUNTER_READ;
  assign counter_read_consumer = head_consumer;

  // eligible consumers
  assign eligible_next = pending_next & ~pending_current;
  assign request_current = pending_current & ~full;
  assign request_next = eligible_next & ~full;

  // winner per bank
  // Within an event the lowest consumer wins. That cannot starve anyone, since the window advances only once every bit of the current event has cleared.
  for (genvar b = 0; b < 4; b++) begin : bank
    logic [31:0] current_request;
    logic [31:0] next_request;

    for (genvar c = 0; c < 32; c++) begin : ring
      assign current_request[c] = request_current[c] && write_bank[c][b];
      assign next_request[c] = request_next[c] && write_bank[c][b];
    end

    assign current_busy[b] = |current_request;
    assign current_single[b] = at_most_one(current_request);
    assign next_busy[b] = |next_request;
    assign current_grant[b] = first_set(current_request);
    assign next_grant[b] = current_busy[b] ? '0 : first_set(next_request);
  end

  assign bank_busy = current_busy | next_busy;

  // The current event is done when no bank holds two of its copies. That is known as early as the grants, which keeps the window shift off the end of the loop.
  if (LANES == 4) begin : four_lanes
    assign bank_taken = bank_busy;
    assign current_done = &current_single;
  end else begin : three_lanes
    logic [1:0] skip;

    // With three lanes one bank waits while all four have a copy. A free-running count picks that bank, which keeps the drain out of the loop and spreads the wait evenly.
    always_ff @(posedge clk) begin
      if (reset) begin
        skip <= '0;
      end else begin
        skip <= skip + 2'd1;
      end
    end

    assign bank_taken = &bank_busy ? bank_busy & ~(4'b0001 << skip) : bank_busy;
    assign current_done = &current_single && !(&bank_busy && current_busy[skip]);
  end

  // pick and clear
  for (genvar b = 0; b < 4; b++) begin : taken
    assign current_taken[b] = bank_taken[b] ? current_grant[b] : '0;
    assign next_taken[b] = bank_taken[b] ? next_grant[b] : '0;
  end

  assign current_write = current_taken[0] | current_taken[1] | current_taken[2] | current_taken[3];
  assign next_write = next_taken[0] | next_taken[1] | next_taken[2] | next_taken[3];
  assign write = current_write | next_write;
  assign current_left = request_current & ~current_write;
  assign next_left = (pending_next & pending_current) | (request_next & ~next_write);
  assign loaded = load ? head_bitmap : '0;

  // A finished event hands its place to the next one, and a loaded event fills whichever place is free.
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_current <= '0;
      pending_next <= '0;
      current_slot <= 1'b0;
    end else begin
      if (current_done) begin
        pending_current <= next_left | loaded;
        pending_next <= '0;
      end else begin
        pending_current <= current_left;
        pending_next <= next_left | loaded;
      end
      current_slot <= current_slot ^ current_done;
    end
  end

  // full rings drop
  always_ff @(posedge clk) begin
    if (reset) begin
      drop <= '0;
    end else begin
      drop <= (pending_current | eligible_next) & full;
    end
  end

  // event payloads
  for (genvar s = 0; s < 2; s++) begin : slot
    logic         slot_load;
    logic         slot_clk;
    logic [127:0] slot_payload;

    assign slot_load = load && current_slot != 1'(s);

    sfe_clock_gate payload_gate (
      .clk         (clk),
      .enable      (slot_load),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_payload <= head_payload;
    end

    assign payload[s] = slot_payload;
  end

  // copy address per bank
  for (genvar b = 0; b < 4; b++) begin : address
    logic [31:0]      grant;
    logic [2:0][31:0] word_bit;

    assign grant = current_grant[b] | next_grant[b];

    for (genvar c = 0; c < 32; c++) begin : ring
      assign word_bit[0][c] = tail[c][2];
      assign word_bit[1][c] = tail[c][3];
      assign word_bit[2][c] = tail[c][4];
    end

    assign copy_address[b] = {index_of(grant), |(grant & word_bit[2]), |(grant & word_bit[1]), |(grant & word_bit[0])};
  end

  // banks to lanes
  if (LANES == 4) begin : direct_lanes
    for (genvar j = 0; j < 4; j++) begin : lane
      assign lane_valid_next[j] = bank_taken[j];
      assign lane_address_next[j] = copy_address[j];
      assign lane_from_next[j] = !current_busy[j];
      assign lane_bank[j] = 4'(1 << j);
    end
  end else begin : packed_lanes
    logic [2:0]      spare;
    logic [2:0][3:0] lane_bank_next;

    // Bank 3 takes the first lane whose own bank has no copy.
    assign spare[0] = !bank_taken[0];
    assign spare[1] = !bank_taken[1] && bank_taken[0];
    assign spare[2] = !bank_taken[2] && bank_taken[0] && bank_taken[1];

    for (genvar j = 0; j < 3; j++) begin : lane
      logic take_bank3;

      assign take_bank3 = spare[j] && bank_taken[3];
      assign lane_valid_next[j] = bank_taken[j] || take_bank3;
      assign lane_address_next[j] = take_bank3 ? copy_address[3] : copy_address[j];
      assign lane_from_next[j] = take_bank3 ? !current_busy[3] : !current_busy[j];
      assign lane_bank_next[j] = take_bank3 ? 4'b1000 : (bank_taken[j] ? 4'(1 << j) : 4'b0000);
    end

    always_ff @(posedge clk) begin
      lane_bank <= lane_bank_next;
    end
  end

  // lane registers
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= lane_valid_next;
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : lane_data
    always_ff @(posedge clk) begin
      lane_address[j] <= lane_address_next[j];
      lane_payload[j] <= (current_slot ^ lane_from_next[j]) ? payload[1] : payload[0];
    end
  end

  // checks
  done_exact: assert property (@(posedge clk) disable iff (reset || !checks_armed) current_done == (current_left == '0));
  one_copy_per_ring: assert property (@(posedge clk) disable iff (reset || !checks_armed) (current_write & next_write) == '0);
  lanes_bound: assert property (@(posedge clk) disable iff (reset || !checks_armed) LANES == 4 || !(&bank_taken));

endmodule
