module sfe_egress #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         in_valid,
  input  logic         in_reply,
  input  logic         in_south,
  input  logic [4:0]   in_consumer,
  input  logic [127:0] in_data,
  output logic         credit_return,
  output logic [127:0] m_axis_tdata,
  output logic [8:0]   m_axis_tuser,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready
);

  // the merger holds 2 * PASSES + 2 credits, the round trip from a transfer at the port back
  // through PASSES return registers and forward through PASSES stages into the buffer.
  localparam int PASSES = 3 - PORT;
  localparam int DEPTH = 2 * PASSES + 2;
  localparam int ITEM_WIDTH = 135;

  logic [PASSES:0]       pipe_valid;
  logic [ITEM_WIDTH-1:0] pipe_item [PASSES + 1];
  logic [PASSES:0]       credit_pipe;
  logic                  buffer_valid;
  logic [ITEM_WIDTH-1:0] buffer_item;
  logic                  buffer_pop;
  logic                  out_valid;
  logic [ITEM_WIDTH-1:0] out_item;
  logic                  out_load;
  logic                  out_clock;
  logic                  extra_valid;
  logic [ITEM_WIDTH-1:0] extra_item;
  logic                  extra_load;
  logic                  extra_clock;
  logic                  handshake;

  // stages along the spine, one for each column passed
  assign pipe_valid[0] = in_valid;
  assign pipe_item[0] = {in_reply, in_south, in_consumer, in_data};

  for (genvar stage = 1; stage <= PASSES; stage++) begin : spine_stage
    logic                  stage_clock;
    logic [ITEM_WIDTH-1:0] stage_item;
    logic                  stage_valid;
    logic                  stage_credit;

    sfe_clock_gate stage_gate (
      .clk         (clk),
      .enable      (pipe_valid[stage - 1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      stage_item <= pipe_item[stage - 1];
    end

    assign pipe_item[stage] = stage_item;

    always_ff @(posedge clk) begin
      if (reset) begin
        stage_valid <= 1'b0;
        stage_credit <= 1'b0;
      end else begin
        stage_valid <= pipe_valid[stage - 1];
        stage_credit <= credit_pipe[stage - 1];
      end
    end

    assign pipe_valid[stage] = stage_valid;
    assign credit_pipe[stage] = stage_credit;
  end

  assign credit_return = credit_pipe[PASSES];

  // output buffer
  sfe_queue #(
    .WIDTH (ITEM_WIDTH),
    .DEPTH (DEPTH)
  ) buffer (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (pipe_valid[PASSES]),
    .push_data  (pipe_item[PASSES]),
    .pop        (buffer_pop),
    .head_valid (buffer_valid),
    .head_data  (buffer_item)
  );

  // the buffer pops on the skid stage's registered space, so m_axis_tready reaches only the two
  // port registers and not the buffer's pointers and clock gates, which sit far from the pins.
  assign buffer_pop = buffer_valid & !extra_valid;
  assign handshake = m_axis_tvalid & m_axis_tready;
  assign out_load = !out_valid | handshake;
  assign extra_load = buffer_pop & !out_load;

  // port register
  sfe_clock_gate out_gate (
    .clk         (clk),
    .enable      (out_load & (extra_valid | buffer_pop)),
    .test_enable (scan_en),
    .gated_clk   (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_item <= extra_valid ? extra_item : buffer_item;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= extra_valid | buffer_pop;
    end
  end

  // skid register
  sfe_clock_gate extra_gate (
    .clk         (clk),
    .enable      (extra_load),
    .test_enable (scan_en),
    .gated_clk   (extra_clock)
  );

  always_ff @(posedge extra_clock) begin
    extra_item <= buffer_item;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      extra_valid <= 1'b0;
    end else if (out_load) begin
      extra_valid <= 1'b0;
    end else if (extra_load) begin
      extra_valid <= 1'b1;
    end
  end

  assign m_axis_tvalid = out_valid & enable;

  // a credit leaves with each item that the buffer frees
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_pipe[0] <= 1'b0;
    end else begin
      credit_pipe[0] <= buffer_pop;
    end
  end

  assign m_axis_tdata = out_item[127:0];
  assign m_axis_tuser = {out_item[134], 2'(PORT), out_item[133:128]};

endmodule
