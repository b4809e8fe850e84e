module sfe_bitmap_stage (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         bus_valid,
  input  logic [1:0]   bus_kind,
  input  logic [9:0]   bus_index,
  input  logic [127:0] bus_data,

  input  logic         bist_active,
  input  logic         bist_chip_enable,
  input  logic         bist_write_enable,
  input  logic [7:0]   bist_address,
  input  logic         bist_write_bit,

  output logic         sram_chip_enable,
  output logic         sram_write_enable,
  output logic [7:0]   sram_address,
  output logic [127:0] sram_write_data,
  input  logic [127:0] sram_read_data,

  output logic         ready,
  output logic         item_valid,
  output logic [1:0]   item_kind,
  output logic [127:0] item_payload,
  output logic [31:0]  item_bitmap
);

  localparam logic [1:0] KIND_EVENT = 2'd0;
  localparam logic [1:0] KIND_BITMAP_WRITE = 2'd1;
  localparam logic [1:0] KIND_COUNTER_READ = 2'd2;

  logic         clearing;
  logic [7:0]   clear_address;
  logic         accept;
  logic         event_read;
  logic         bitmap_write;
  logic         counter_read;
  logic         lookup_valid;
  logic [1:0]   lookup_kind;
  logic [1:0]   lookup_slice;
  logic [127:0] lookup_payload;
  logic         payload_clk;

  // bitmap clear after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      clearing <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'hff) begin
        clearing <= 1'b0;
      end
    end
  end

  assign ready = !clearing;

  // bus decode
  assign accept = bus_valid && !clearing;
  assign event_read = accept && bus_kind == KIND_EVENT;
  assign bitmap_write = accept && bus_kind == KIND_BITMAP_WRITE;
  assign counter_read = bus_kind == KIND_COUNTER_READ;

  // sram port
  always_comb begin
    if (bist_active) begin
      sram_chip_enable = bist_chip_enable;
      sram_write_enable = bist_write_enable;
      sram_address = bist_address;
    end else if (clearing) begin
      sram_chip_enable = 1'b1;
      sram_write_enable = 1'b1;
      sram_address = clear_address;
    end else begin
      sram_chip_enable = event_read || bitmap_write;
      sram_write_enable = bitmap_write;
      sram_address = bitmap_write ? bus_index[7:0] : bus_index[9:2];
    end
  end

  // The clear writes through the BIST data path with its bit forced low, which avoids a second 128-bit mux.
  assign sram_write_data = (bist_active || clearing) ? {128{bist_active && bist_write_bit}} : bus_data;

  // lookup stage
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    lookup_kind <= bus_kind;
    lookup_slice <= bus_index[1:0];
  end

  sfe_clock_gate payload_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  // A counter read carries its consumer in the low payload bits, so the queue needs no consumer field.
  always_ff @(posedge payload_clk) begin
    lookup_payload[127:5] <= bus_data[127:5];
    lookup_payload[4:0] <= counter_read ? bus_index[4:0] : bus_data[4:0];
  end

  // slice select
  assign item_valid = lookup_valid;
  assign item_kind = lookup_kind;
  assign item_payload = lookup_payload;

  // Use read data only for events, because the SRAM output is unknown after an idle cycle and stale after a write.
  assign item_bitmap = (lookup_kind == KIND_EVENT) ? sram_read_data[32 * lookup_slice +: 32] : '0;

endmodule
