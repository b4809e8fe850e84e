module sfe_partition #(
  parameter int LANES = 4,
  parameter int QUEUE_DEPTH = 12,
  parameter int MERGE_CREDITS = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         bus_valid,
  input  logic [1:0]   bus_kind,
  input  logic [9:0]   bus_index,
  input  logic [127:0] bus_data,
  output logic         bus_credit,

  output logic         drain_valid,
  output logic         drain_reply,
  output logic [4:0]   drain_consumer,
  output logic [127:0] drain_data,
  input  logic         drain_ready,

  input  logic         bist_run,
  output logic         bist_done,
  output logic         bist_fail,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out
);

  logic                 rst_n_q;
  logic                 bus_valid_q;
  logic [1:0]           bus_kind_q;
  logic [9:0]           bus_index_q;
  logic [127:0]         bus_data_q;
  logic                 drain_ready_q;
  logic                 bist_run_q;
  logic                 datapath_reset;

  logic                 bist_active;
  logic                 bist_chip_enable;
  logic                 bist_write_enable;
  logic [7:0]           bist_address;
  logic                 bist_write_bit;

  logic                 bitmap_chip_enable;
  logic                 bitmap_write_enable;
  logic [7:0]           bitmap_address;
  logic [127:0]         bitmap_write_data;
  logic [127:0]         bitmap_read_data;

  logic                 ready;
  logic                 item_valid;
  logic [1:0]           item_kind;
  logic [127:0]         item_payload;
  logic [31:0]          item_bitmap;

  logic                 head_valid;
  logic [1:0]           head_kind;
  logic [127:0]         head_payload;
  logic [31:0]          head_bitmap;
  logic                 head_pop;

  logic [3:0]           bank_chip_enable;
  logic [3:0]           bank_write_enable;
  logic [3:0][7:0]      bank_address;
  logic [3:0][127:0]    bank_write_data;
  logic [3:0][127:0]    bank_read_data;
  logic [3:0]           sram_chip_enable;
  logic [3:0]           sram_write_enable;
  logic [3:0][7:0]      sram_address;
  logic [3:0][127:0]    sram_write_data;

  // port registers
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    bus_valid_q <= bus_valid;
    bus_kind_q <= bus_kind;
    bus_index_q <= bus_index;
    bus_data_q <= bus_data;
    drain_ready_q <= drain_ready;
    bist_run_q <= bist_run;
  end

  assign scan_out = '0;

  // datapath reset
  // BIST holds the datapath in reset so that March data never reaches the rings or the drain.
  always_ff @(posedge clk) begin
    datapath_reset <= !rst_n_q || bist_run_q;
  end

  // memory test
  sfe_bist #(
    .MEMORIES (5)
  ) bist (
    .clk          (clk),
    .reset        (!rst_n_q),
    .run          (bist_run_q),
    .active       (bist_active),
    .chip_enable  (bist_chip_enable),
    .write_enable (bist_write_enable),
    .address      (bist_address),
    .write_bit    (bist_write_bit),
    .read_data    ({bank_read_data, bitmap_read_data}),
    .done         (bist_done),
    .fail         (bist_fail)
  );

  // bitmap lookup
  sfe_bitmap_stage bitmap_stage (
    .clk               (clk),
    .reset             (datapath_reset),
    .scan_en           (scan_en),
    .bus_valid         (bus_valid_q),
    .bus_kind          (bus_kind_q),
    .bus_index         (bus_index_q),
    .bus_data          (bus_data_q),
    .bist_active       (bist_active),
    .bist_chip_enable  (bist_chip_enable),
    .bist_write_enable (bist_write_enable),
    .bist_address      (bist_address),
    .bist_write_bit    (bist_write_bit),
    .sram_chip_enable  (bitmap_chip_enable),
    .sram_write_enable (bitmap_write_enable),
    .sram_address      (bitmap_address),
    .sram_write_data   (bitmap_write_data),
    .sram_read_data    (bitmap_read_data),
    .ready             (ready),
    .item_valid        (item_valid),
    .item_kind         (item_kind),
    .item_payload      (item_payload),
    .item_bitmap       (item_bitmap)
  );

  sfe_sram_256x128 bitmap_sram (
    .clk          (clk),
    .chip_enable  (bitmap_chip_enable),
    .write_enable (bitmap_write_enable),
    .address      (bitmap_address),
    .write_data   (bitmap_write_data),
    .read_data    (bitmap_read_data)
  );

  // event queue
  sfe_event_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) event_queue (
    .clk          (clk),
    .reset        (datapath_reset),
    .scan_en      (scan_en),
    .ready        (ready),
    .item_valid   (item_valid),
    .item_kind    (item_kind),
    .item_payload (item_payload),
    .item_bitmap  (item_bitmap),
    .head_valid   (head_valid),
    .head_kind    (head_kind),
    .head_payload (head_payload),
    .head_bitmap  (head_bitmap),
    .head_pop     (head_pop),
    .bus_credit   (bus_credit)
  );

  // replication, rings and drain
  sfe_ring_engine #(
    .LANES         (LANES),
    .MERGE_CREDITS (MERGE_CREDITS)
  ) ring_engine (
    .clk               (clk),
    .reset             (datapath_reset),
    .scan_en           (scan_en),
    .head_valid        (head_valid),
    .head_kind         (head_kind),
    .head_payload      (head_payload),
    .head_bitmap       (head_bitmap),
    .head_consumer     (head_payload[4:0]),
    .head_pop          (head_pop),
    .bank_chip_enable  (bank_chip_enable),
    .bank_write_enable (bank_write_enable),
    .bank_address      (bank_address),
    .bank_write_data   (bank_write_data),
    .bank_read_data    (bank_read_data),
    .drain_valid       (drain_valid),
    .drain_reply       (drain_reply),
    .drain_consumer    (drain_consumer),
    .drain_data        (drain_data),
    .drain_ready       (drain_ready_q)
  );

  // bank test muxes
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      sram_chip_enable[bank] = bist_active ? bist_chip_enable : bank_chip_enable[bank];
      sram_write_enable[bank] = bist_active ? bist_write_enable : bank_write_enable[bank];
      sram_address[bank] = bist_active ? bist_address : bank_address[bank];
      sram_write_data[bank] = bist_active ? {128{bist_write_bit}} : bank_write_data[bank];
    end
  end

  // ring banks
  sfe_sram_256x128 bank0_sram (
    .clk          (clk),
    .chip_enable  (sram_chip_enable[0]),
    .write_enable (sram_write_enable[0]),
    .address      (sram_address[0]),
    .write_data   (sram_write_data[0]),
    .read_data    (bank_read_data[0])
  );

  sfe_sram_256x128 bank1_sram (
    .clk          (clk),
    .chip_enable  (sram_chip_enable[1]),
    .write_enable (sram_write_enable[1]),
    .address      (sram_address[1]),
    .write_data   (sram_write_data[1]),
    .read_data    (bank_read_data[1])
  );

  sfe_sram_256x128 bank2_sram (
    .clk          (clk),
    .chip_enable  (sram_chip_enable[2]),
    .write_enable (sram_write_enable[2]),
    .address      (sram_address[2]),
    .write_data   (sram_write_data[2]),
    .read_data    (bank_read_data[2])
  );

  sfe_sram_256x128 bank3_sram (
    .clk          (clk),
    .chip_enable  (sram_chip_enable[3]),
    .write_enable (sram_write_enable[3]),
    .address      (sram_address[3]),
    .write_data   (sram_write_data[3]),
    .read_data    (bank_read_data[3])
  );

endmodule
