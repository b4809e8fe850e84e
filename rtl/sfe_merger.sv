module sfe_merger #(
  parameter int CREDITS = 2
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         north_drain_valid,
  input  logic         north_drain_reply,
  input  logic [4:0]   north_drain_consumer,
  input  logic [127:0] north_drain_data,
  output logic         north_drain_ready,
  input  logic         south_drain_valid,
  input  logic         south_drain_reply,
  input  logic [4:0]   south_drain_consumer,
  input  logic [127:0] south_drain_data,
  output logic         south_drain_ready,
  input  logic         credit_return,
  output logic         send_valid,
  output logic         send_reply,
  output logic         send_south,
  output logic [4:0]   send_consumer,
  output logic [127:0] send_data
);

  localparam int ENTRIES = 4;
  localparam int ENTRY_WIDTH = 134;

  logic                   north_valid;
  logic [ENTRY_WIDTH-1:0] north_head;
  logic                   north_pop;
  logic                   south_valid;
  logic [ENTRY_WIDTH-1:0] south_head;
  logic                   south_pop;
  logic                   select_south;
  logic                   last_south;
  logic [3:0]             credits;
  logic                   credit_available;

  // entries for each partition
  sfe_queue #(
    .WIDTH (ENTRY_WIDTH),
    .DEPTH (ENTRIES)
  ) north_queue (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (north_drain_valid),
    .push_data  ({north_drain_reply, north_drain_consumer, north_drain_data}),
    .pop        (north_pop),
    .head_valid (north_valid),
    .head_data  (north_head)
  );

  sfe_queue #(
    .WIDTH (ENTRY_WIDTH),
    .DEPTH (ENTRIES)
  ) south_queue (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (south_drain_valid),
    .push_data  ({south_drain_reply, south_drain_consumer, south_drain_data}),
    .pop        (south_pop),
    .head_valid (south_valid),
    .head_data  (south_head)
  );

  // round robin between north and south
  assign select_south = south_valid & (!north_valid | !last_south);
  assign credit_available = credit_return || credits != 4'd0;
  assign send_valid = (north_valid | south_valid) & credit_available;
  assign north_pop = send_valid & !select_south;
  assign south_pop = send_valid & select_south;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_south <= 1'b0;
    end else if (send_valid) begin
      last_south <= select_south;
    end
  end

  // output buffer credits
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 4'(CREDITS);
    end else begin
      credits <= credits + {3'd0, credit_return} - {3'd0, send_valid};
    end
  end

  // one ready pulse for each entry freed
  always_ff @(posedge clk) begin
    if (reset) begin
      north_drain_ready <= 1'b0;
      south_drain_ready <= 1'b0;
    end else begin
      north_drain_ready <= north_pop;
      south_drain_ready <= south_pop;
    end
  end

  assign send_south = select_south;
  assign {send_reply, send_consumer, send_data} = select_south ? south_head : north_head;

endmodule
