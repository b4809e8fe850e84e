module sfe_event_queue #(
  parameter int QUEUE_DEPTH = 12
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         ready,

  input  logic         item_valid,
  input  logic [1:0]   item_kind,
  input  logic [127:0] item_payload,
  input  logic [31:0]  item_bitmap,

  output logic         head_valid,
  output logic [1:0]   head_kind,
  output logic [127:0] head_payload,
  output logic [31:0]  head_bitmap,
  input  logic         head_pop,

  output logic         bus_credit
);

  function automatic int bits_for(int value);
    int width;
    width = 1;
    while ((1 << width) <= value) begin
      width = width + 1;
    end
    return width;
  endfunction

  // The head register is one of the entries, so the storage ring holds one fewer.
  localparam int STORAGE_DEPTH = QUEUE_DEPTH - 1;
  localparam int COUNT_WIDTH = bits_for(STORAGE_DEPTH);
  localparam int CREDIT_WIDTH = bits_for(QUEUE_DEPTH);
  localparam int ENTRY_WIDTH = 2 + 128 + 32;
  localparam logic [STORAGE_DEPTH-1:0] FIRST_SLOT = STORAGE_DEPTH'(1);
  localparam logic [CREDIT_WIDTH-1:0] ALL_CREDITS = CREDIT_WIDTH'(QUEUE_DEPTH);

  typedef struct packed {
    logic [1:0]   kind;
    logic [127:0] payload;
    logic [31:0]  bitmap;
  } entry_t;

  entry_t                   incoming;
  entry_t                   storage [STORAGE_DEPTH];
  entry_t                   oldest;
  entry_t                   head;
  entry_t                   candidate;
  logic [STORAGE_DEPTH-1:0] write_select;
  logic [STORAGE_DEPTH-1:0] read_select;
  logic [COUNT_WIDTH-1:0]   stored_count;
  logic                     storage_empty;
  logic [CREDIT_WIDTH-1:0]  credits_owed;
  logic                     pop;
  logic                     head_load;
  logic                     head_enable;
  logic                     store;
  logic                     unload;
  logic                     head_clk;

  assign incoming = {item_kind, item_payload, item_bitmap};

  // queue control
  // Keep the pointers one-hot and the empty flag in a register, because they select 162 bits in every slot
  // and the head mux must still fit in the cycle behind them.
  assign pop = head_pop && head_valid;
  assign head_load = pop || !head_valid;
  assign unload = head_load && !storage_empty;
  assign store = item_valid && !(head_load && storage_empty);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      write_select <= FIRST_SLOT;
      read_select <= FIRST_SLOT;
      stored_count <= '0;
      storage_empty <= 1'b1;
    end else begin
      if (head_load) begin
        head_valid <= item_valid || !storage_empty;
      end

      if (store) begin
        write_select <= {write_select[STORAGE_DEPTH-2:0], write_select[STORAGE_DEPTH-1]};
      end

      if (unload) begin
        read_select <= {read_select[STORAGE_DEPTH-2:0], read_select[STORAGE_DEPTH-1]};
      end

      stored_count <= stored_count + COUNT_WIDTH'(store) - COUNT_WIDTH'(unload);

      if (store && !unload) begin
        storage_empty <= 1'b0;
      end else if (unload && !store) begin
        storage_empty <= stored_count == COUNT_WIDTH'(1);
      end
    end
  end

  // storage ring
  // Write the incoming item at the write pointer even when it goes straight to the head, so the entry enables
  // do not wait for the late head_pop. The slot stays free because the pointer does not move.
  for (genvar slot = 0; slot < STORAGE_DEPTH; slot++) begin : slot_entry
    logic   slot_clk;
    entry_t value;

    sfe_clock_gate gate (
      .clk         (clk),
      .enable      (item_valid && write_select[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      value <= incoming;
    end

    assign storage[slot] = value;
  end

  always_comb begin
    oldest = '0;
    for (int slot = 0; slot < STORAGE_DEPTH; slot++) begin
      oldest = oldest | (storage[slot] & {ENTRY_WIDTH{read_select[slot]}});
    end
  end

  // head register
  assign candidate = storage_empty ? incoming : oldest;
  assign head_enable = head_load && (item_valid || !storage_empty);

  sfe_clock_gate head_gate (
    .clk         (clk),
    .enable      (head_enable),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= candidate;
  end

  assign head_kind = head.kind;
  assign head_payload = head.payload;
  assign head_bitmap = head.bitmap;

  // credit return
  // Send one credit per entry once the bitmap clear is done. A pop in the same cycle goes first and the
  // remaining credits wait, since the port carries one pulse a cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      credits_owed <= ALL_CREDITS;
      bus_credit <= 1'b0;
    end else begin
      bus_credit <= pop || (ready && credits_owed != '0);
      if (ready && credits_owed != '0 && !pop) begin
        credits_owed <= credits_owed - 1'b1;
      end
    end
  end

endmodule
