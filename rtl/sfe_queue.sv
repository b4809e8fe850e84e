module sfe_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  // the head is a register of its own, so readers see flip-flops rather than a read mux, and a
  // push into an empty queue goes straight to it. the caller's credits keep pushes within DEPTH.
  localparam int STORAGE = DEPTH - 1;
  localparam int COUNT_WIDTH = $clog2(STORAGE + 1);

  logic [WIDTH-1:0]       entries [STORAGE];
  logic [STORAGE-1:0]     entry_clock;
  logic [STORAGE-1:0]     write_select;
  logic [STORAGE-1:0]     read_select;
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] count_next;
  logic                   storage_empty;
  logic                   load;
  logic                   storage_push;
  logic                   storage_pop;
  logic [WIDTH-1:0]       storage_head;
  logic                   head_clock;

  assign load = !head_valid | pop;
  assign storage_pop = load & !storage_empty;
  assign storage_push = push & !(load & storage_empty);

  // storage entries
  for (genvar entry = 0; entry < STORAGE; entry++) begin : storage_entry
    logic [WIDTH-1:0] stored;

    sfe_clock_gate entry_gate (
      .clk         (clk),
      .enable      (storage_push & write_select[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[entry])
    );

    always_ff @(posedge entry_clock[entry]) begin
      stored <= push_data;
    end

    assign entries[entry] = stored;
  end

  // one-hot pointers and a registered empty flag keep the read mux off the count logic
  if (STORAGE > 1) begin : rotate
    always_ff @(posedge clk) begin
      if (reset) begin
        write_select <= STORAGE'(1);
        read_select <= STORAGE'(1);
      end else begin
        if (storage_push) begin
          write_select <= {write_select[STORAGE-2:0], write_select[STORAGE-1]};
        end
        if (storage_pop) begin
          read_select <= {read_select[STORAGE-2:0], read_select[STORAGE-1]};
        end
      end
    end
  end else begin : single
    assign write_select = 1'b1;
    assign read_select = 1'b1;
  end

  assign count_next = count + COUNT_WIDTH'(storage_push) - COUNT_WIDTH'(storage_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      storage_empty <= 1'b1;
    end else begin
      count <= count_next;
      storage_empty <= count_next == '0;
    end
  end

  always_comb begin
    storage_head = '0;
    for (int entry = 0; entry < STORAGE; entry++) begin
      storage_head = storage_head | (entries[entry] & {WIDTH{read_select[entry]}});
    end
  end

  // head register
  sfe_clock_gate head_gate (
    .clk         (clk),
    .enable      (load & (!storage_empty | push)),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_data <= storage_empty ? push_data : storage_head;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else if (load) begin
      head_valid <= !storage_empty | push;
    end
  end

endmodule
