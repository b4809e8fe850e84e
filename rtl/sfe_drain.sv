module sfe_drain #(
  parameter int DEPTH = 5
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic [31:0]       nonempty,
  input  logic [31:0][3:0]  head_bank,
  input  logic [31:0][4:0]  head_slot,
  input  logic [3:0]        write_bank_set,
  input  logic              counter_read,
  input  logic [4:0]        counter_read_consumer,
  input  logic              send,
  input  logic [3:0][127:0] bank_read_data,
  input  logic [31:0]       reply_count,
  output logic [31:0]       read,
  output logic              read_valid,
  output logic [3:0]        read_bank,
  output logic [7:0]        read_address,
  output logic              reply_select,
  output logic [4:0]        reply_consumer,
  output logic              queue_write,
  output logic              queue_reply,
  output logic [4:0]        queue_consumer,
  output logic [127:0]      queue_data
);

  // checks start once a reset has arrived, since the partition's reset is itself a register
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [31:0]           reply_pending;
  logic [COUNT_BITS-1:0] reserved;
  logic                  last_reply;

  logic [31:0] copy_request;
  logic [31:0] copy_grant;
  logic [31:0] reply_grant;
  logic        room;
  logic        copy_any;
  logic        reply_any;
  logic        choose_copy;
  logic        choose_reply;
  logic        copy_allowed;
  logic [4:0]  copy_consumer;
  logic [4:0]  reply_grant_consumer;
  logic [2:0]  copy_word;
  logic [2:0][31:0] word_bit;

  logic       address_valid;
  logic       address_reply;
  logic [4:0] address_consumer;
  logic [3:0] address_bank;
  logic       memory_valid;
  logic       memory_reply;
  logic [4:0] memory_consumer;
  logic [3:0] memory_bank;
  logic       channel_valid;
  logic       channel_reply;
  logic [4:0] channel_consumer;
  logic       channel_west;

  logic         west_load;
  logic         east_load;
  logic         west_clk;
  logic         east_clk;
  logic [127:0] west_data;
  logic [127:0] east_data;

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

  // rings the writes leave free
  for (genvar c = 0; c < 32; c++) begin : ring
    assign copy_request[c] = nonempty[c] && (head_bank[c] & write_bank_set) == 4'b0000;
  end

  // The queue covers the read pipeline, so a read or reply is issued only while the queue has an entry for it.
  assign room = reserved != COUNT_BITS'(DEPTH);
  assign copy_any = |copy_request;
  assign reply_any = |reply_pending;

  // Replies go between copies, at most every other cycle. Both choices then depend on registers alone, which keeps the arbiter off the head pointers and the read address.
  assign choose_reply = room && reply_any && !last_reply;
  assign copy_allowed = room && !choose_reply;
  assign choose_copy = copy_allowed && copy_any;

  sfe_round_robin #(.WIDTH(32)) copy_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (copy_request),
    .advance (choose_copy),
    .grant   (copy_grant)
  );

  sfe_round_robin #(.WIDTH(32)) reply_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (reply_pending),
    .advance (choose_reply),
    .grant   (reply_grant)
  );

  // read request
  for (genvar c = 0; c < 32; c++) begin : slot
    assign word_bit[0][c] = head_slot[c][2];
    assign word_bit[1][c] = head_slot[c][3];
    assign word_bit[2][c] = head_slot[c][4];
  end

  assign copy_consumer = index_of(copy_grant);
  assign reply_grant_consumer = index_of(reply_grant);
  assign copy_word = {|(copy_grant & word_bit[2]), |(copy_grant & word_bit[1]), |(copy_grant & word_bit[0])};

  always_comb begin
    read_bank = '0;
    for (int c = 0; c < 32; c++) begin
      if (copy_grant[c]) begin
        read_bank = read_bank | head_bank[c];
      end
    end
  end

  assign read = copy_allowed ? copy_grant : '0;
  assign read_valid = choose_copy;
  assign read_address = {copy_consumer, copy_word};

  // reply pending bits
  always_ff @(posedge clk) begin
    if (reset) begin
      reply_pending <= '0;
    end else begin
      reply_pending <= (reply_pending & ~(choose_reply ? reply_grant : '0)) | (counter_read ? 32'(1) << counter_read_consumer : '0);
    end
  end

  // reservations and turn
  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= '0;
      last_reply <= 1'b0;
    end else begin
      reserved <= reserved + COUNT_BITS'(choose_copy || choose_reply) - COUNT_BITS'(send);
      last_reply <= choose_reply;
    end
  end

  // read pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      address_valid <= 1'b0;
      memory_valid <= 1'b0;
      channel_valid <= 1'b0;
    end else begin
      address_valid <= choose_copy || choose_reply;
      memory_valid <= address_valid;
      channel_valid <= memory_valid;
    end
  end

  always_ff @(posedge clk) begin
    address_reply <= choose_reply;
    address_consumer <= choose_reply ? reply_grant_consumer : copy_consumer;
    address_bank <= choose_copy ? read_bank : 4'b0000;
    memory_reply <= address_reply;
    memory_consumer <= address_consumer;
    memory_bank <= address_bank;
    channel_reply <= memory_reply;
    channel_consumer <= memory_consumer;
    channel_west <= memory_bank[0] || memory_bank[1];
  end

  // channel registers
  assign west_load = memory_valid && (memory_bank[0] || memory_bank[1]);
  assign east_load = memory_valid && (memory_bank[2] || memory_bank[3]);

  sfe_clock_gate west_gate (
    .clk         (clk),
    .enable      (west_load),
    .test_enable (scan_en),
    .gated_clk   (west_clk)
  );

  sfe_clock_gate east_gate (
    .clk         (clk),
    .enable      (east_load),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  always_ff @(posedge west_clk) begin
    west_data <= memory_bank[0] ? bank_read_data[0] : bank_read_data[1];
  end

  always_ff @(posedge east_clk) begin
    east_data <= memory_bank[2] ? bank_read_data[2] : bank_read_data[3];
  end

  // to the output queue
  assign reply_select = address_valid && address_reply;
  assign reply_consumer = address_consumer;
  assign queue_write = channel_valid;
  assign queue_reply = channel_reply;
  assign queue_consumer = channel_consumer;
  assign queue_data = channel_reply ? {96'b0, reply_count} : (channel_west ? west_data : east_data);

  // checks
  reservation_bound: assert property (@(posedge clk) disable iff (reset || !checks_armed) reserved <= COUNT_BITS'(DEPTH));
  one_choice: assert property (@(posedge clk) disable iff (reset || !checks_armed) !(choose_copy && choose_reply));
  send_reserved: assert property (@(posedge clk) disable iff (reset || !checks_armed) !(send && reserved == '0));

endmodule
