module sfe_round_robin #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] above;
  logic [WIDTH-1:0] masked_request;
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;
  logic [WIDTH-1:0] after_grant;

  function automatic logic [WIDTH-1:0] set_above(input logic [WIDTH-1:0] value);
    logic [WIDTH-1:0] up_to;
    up_to = value;
    for (int shift = 1; shift < WIDTH; shift = shift * 2) begin
      up_to = up_to | (up_to << shift);
    end
    return up_to << 1;
  endfunction

  function automatic logic [WIDTH-1:0] first_set(input logic [WIDTH-1:0] value);
    return value & ~set_above(value);
  endfunction

  // requests above the last grant go first
  assign masked_request = request & above;
  assign masked_grant = first_set(masked_request);
  assign plain_grant = first_set(request);
  assign grant = |masked_request ? masked_grant : plain_grant;

  assign after_grant = set_above(grant);

  always_ff @(posedge clk) begin
    if (reset) begin
      above <= '0;
    end else if (advance) begin
      above <= after_grant;
    end
  end

endmodule
