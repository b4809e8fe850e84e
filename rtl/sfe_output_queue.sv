module sfe_output_queue #(
  parameter int DEPTH = 5,
  parameter int MERGE_CREDITS = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         queue_write,
  input  logic         queue_reply,
  input  logic [4:0]   queue_consumer,
  input  logic [127:0] queue_data,
  output logic         send,
  input  logic         drain_ready,
  output logic         drain_valid,
  output logic         drain_reply,
  output logic [4:0]   drain_consumer,
  output logic [127:0] drain_data
);

  // checks start once a reset has arrived, since the partition's reset is itself a register
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(MERGE_CREDITS + 1);

  logic [DEPTH-1:0]        entry_reply;
  logic [DEPTH-1:0][4:0]   entry_consumer;
  logic [DEPTH-1:0][127:0] entry_data;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [CREDIT_BITS-1:0]  credits;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(DEPTH - 1)) begin
      return '0;
    end
    return pointer + POINTER_BITS'(1);
  endfunction

  // entries
  for (genvar e = 0; e < DEPTH; e++) begin : entry
    logic         entry_load;
    logic         entry_clk;
    logic         reply;
    logic [4:0]   consumer;
    logic [127:0] data;

    assign entry_load = queue_write && write_pointer == POINTER_BITS'(e);

    sfe_clock_gate entry_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      reply <= queue_reply;
      consumer <= queue_consumer;
      data <= queue_data;
    end

    assign entry_reply[e] = reply;
    assign entry_consumer[e] = consumer;
    assign entry_data[e] = data;
  end

  // A ready pulse counts in the cycle it arrives, so four credits cover the four-cycle merger loop.
  assign send = count != '0 && (credits != '0 || drain_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      credits <= CREDIT_BITS'(MERGE_CREDITS);
    end else begin
      if (queue_write) begin
        write_pointer <= advance(write_pointer);
      end
      if (send) begin
        read_pointer <= advance(read_pointer);
      end
      count <= count + COUNT_BITS'(queue_write) - COUNT_BITS'(send);
      credits <= credits + CREDIT_BITS'(drain_ready) - CREDIT_BITS'(send);
    end
  end

  // drain port registers
  always_ff @(posedge clk) begin
    if (reset) begin
      drain_valid <= 1'b0;
      drain_reply <= 1'b0;
      drain_consumer <= '0;
    end else begin
      drain_valid <= send;
      if (send) begin
        drain_reply <= entry_reply[read_pointer];
        drain_consumer <= entry_consumer[read_pointer];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      drain_data <= entry_data[read_pointer];
    end
  end

  // checks
  no_overflow: assert property (@(posedge clk) disable iff (reset || !checks_armed) !(queue_write && count == COUNT_BITS'(DEPTH) && !send));
  credit_bound: assert property (@(posedge clk) disable iff (reset || !checks_armed) credits <= CREDIT_BITS'(MERGE_CREDITS));

endmodule
