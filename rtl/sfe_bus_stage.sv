module sfe_bus_stage #(
  parameter int COLUMN = 0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [1:0]   in_kind,
  input  logic [3:0]   in_target,
  input  logic [9:0]   in_index,
  input  logic [127:0] in_data,
  output logic         out_valid,
  output logic [1:0]   out_kind,
  output logic [3:0]   out_target,
  output logic [9:0]   out_index,
  output logic [127:0] out_data,
  output logic         north_valid,
  output logic         south_valid,
  input  logic         north_credit,
  input  logic         south_credit,
  input  logic [7:0]   credit_east,
  output logic [7:0]   credit_west,
  input  logic         north_done,
  input  logic         north_fail,
  input  logic         south_done,
  input  logic         south_fail,
  input  logic [15:0]  status_east,
  output logic [15:0]  status_west
);

  localparam logic [3:0] NORTH = 4'(2 * COLUMN);
  localparam logic [3:0] SOUTH = 4'(2 * COLUMN + 1);

  logic       data_clock;
  logic [3:0] target;
  logic [7:0] credit_here;
  logic [15:0] status_here;

  // target decode
  assign target = {1'b0, in_target[2:0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      north_valid <= 1'b0;
      south_valid <= 1'b0;
    end else begin
      out_valid <= in_valid & (in_target[3] | target > SOUTH);
      north_valid <= in_valid & (in_target[3] | target == NORTH);
      south_valid <= in_valid & (in_target[3] | target == SOUTH);
    end
  end

  // bus registers
  sfe_clock_gate data_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    out_kind <= in_kind;
    out_target <= in_target;
    out_index <= in_index;
    out_data <= in_data;
  end

  // credit return
  always_comb begin
    credit_here = 8'd0;
    credit_here[NORTH[2:0]] = north_credit;
    credit_here[SOUTH[2:0]] = south_credit;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_west <= '0;
    end else begin
      credit_west <= credit_east | credit_here;
    end
  end

  // BIST status, not reset because it must pass while BIST holds the datapath in reset
  always_comb begin
    status_here = 16'd0;
    status_here[8 + 2 * COLUMN] = north_done;
    status_here[8 + 2 * COLUMN + 1] = south_done;
    status_here[2 * COLUMN] = north_fail;
    status_here[2 * COLUMN + 1] = south_fail;
  end

  always_ff @(posedge clk) begin
    status_west <= status_east | status_here;
  end

endmodule
