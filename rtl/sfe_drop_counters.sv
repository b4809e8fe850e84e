module sfe_drop_counters (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [31:0] drop,
  input  logic        reply_select,
  input  logic [4:0]  reply_consumer,
  output logic [31:0] reply_count
);

  // checks start once a reset has arrived, since the partition's reset is itself a register
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  localparam int LOW_BITS = 7;
  localparam int HIGH_BITS = 32 - LOW_BITS;

  logic [31:0][LOW_BITS-1:0]  low;
  logic [31:0][HIGH_BITS-1:0] high;
  logic [31:0]                carry;

  logic [4:0]           sweep;
  logic [4:0]           port_consumer;
  logic                 port_reply;
  logic [HIGH_BITS-1:0] port_high;
  logic                 carry_taken;
  logic                 update_valid;
  logic [4:0]           update_consumer;
  logic [HIGH_BITS-1:0] update_high;
  logic [HIGH_BITS-1:0] high_next;
  logic [HIGH_BITS-1:0] snapshot_high;
  logic [LOW_BITS-1:0]  snapshot_low;
  logic                 snapshot_carry;

  // shared carry port
  // Each counter keeps its low bits and a pending carry. One shared incrementer adds the carries into the high bits, visiting each consumer once in every 32 cycles that carry no reply read, while the low bits take 128 drops to wrap again.
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep <= '0;
      port_consumer <= '0;
      port_reply <= 1'b0;
    end else begin
      port_reply <= reply_select;
      if (reply_select) begin
        port_consumer <= reply_consumer;
      end else begin
        port_consumer <= sweep;
        sweep <= sweep + 5'd1;
      end
    end
  end

  assign port_high = high[port_consumer];

  // The carry is added one cycle after the port reads it. A carry already on its way is not taken twice when a reply brings the port back to that consumer.
  assign carry_taken = carry[port_consumer] && !(update_valid && update_consumer == port_consumer);

  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= carry_taken;
    end
  end

  always_ff @(posedge clk) begin
    update_consumer <= port_consumer;
    update_high <= port_high;
  end

  assign high_next = reset ? '0 : update_high + HIGH_BITS'(1);

  // reply snapshot
  // The snapshot keeps the carry apart and adds it on the way out, so the port has a single incrementer.
  always_ff @(posedge clk) begin
    if (port_reply) begin
      snapshot_high <= port_high;
      snapshot_low <= low[port_consumer];
      snapshot_carry <= carry[port_consumer];
    end
  end

  assign reply_count = {snapshot_high + HIGH_BITS'(snapshot_carry), snapshot_low};

  for (genvar c = 0; c < 32; c++) begin : consumer
    logic                 serve;
    logic                 wrap;
    logic                 low_clk;
    logic                 high_clk;
    logic [LOW_BITS-1:0]  low_value;
    logic [HIGH_BITS-1:0] high_value;

    assign serve = update_valid && update_consumer == 5'(c);
    assign wrap = drop[c] && &low_value;

    // The gates also open in reset, because the clear is synchronous.
    sfe_clock_gate low_gate (
      .clk         (clk),
      .enable      (drop[c] || reset),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    sfe_clock_gate high_gate (
      .clk         (clk),
      .enable      (serve || reset),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
      if (reset) begin
        low_value <= '0;
      end else begin
        low_value <= low_value + LOW_BITS'(1);
      end
    end

    always_ff @(posedge high_clk) begin
      high_value <= high_next;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        carry[c] <= 1'b0;
      end else begin
        carry[c] <= (carry[c] && !serve) || wrap;
      end
    end

    assign low[c] = low_value;
    assign high[c] = high_value;

    // checks
    carry_served: assert property (@(posedge clk) disable iff (reset || !checks_armed) !(wrap && carry[c] && !serve));
  end

endmodule
