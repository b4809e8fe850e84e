module sfe_ring_pointers (
  input  logic             clk,
  input  logic             reset,
  input  logic [31:0]      write,
  input  logic [31:0]      read,
  input  logic [31:0]      written,
  output logic [31:0]      full,
  output logic [31:0][3:0] write_bank,
  output logic [31:0][4:0] tail_slot,
  output logic [31:0]      nonempty,
  output logic [31:0][3:0] head_bank,
  output logic [31:0][4:0] head_slot
);

  // checks start once a reset has arrived, since the partition's reset is itself a register
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  for (genvar c = 0; c < 32; c++) begin : ring
    localparam logic [3:0] FIRST_BANK = 4'(1 << (c % 4));

    logic [4:0] tail;
    logic [4:0] head;
    logic [4:0] written_tail;
    logic       almost_full;

    assign almost_full = 5'(tail + 5'd1) == head;

    always_ff @(posedge clk) begin
      if (reset) begin
        tail <= '0;
        head <= '0;
        written_tail <= '0;
        full[c] <= 1'b0;
        write_bank[c] <= FIRST_BANK;
      end else begin
        tail <= tail + 5'(write[c]);
        head <= head + 5'(read[c]);
        written_tail <= written_tail + 5'(written[c]);

        if (write[c]) begin
          write_bank[c] <= {write_bank[c][2:0], write_bank[c][3]};
        end

        if (write[c] && !read[c]) begin
          full[c] <= almost_full;
        end else if (read[c] && !write[c]) begin
          full[c] <= 1'b0;
        end
      end
    end

    // Equal pointers mean an empty ring unless it is full. A full ring has at most two writes in flight, so equal written and head pointers then mean 32 written entries.
    assign nonempty[c] = written_tail != head || full[c];

    assign tail_slot[c] = tail;
    assign head_slot[c] = head;
    assign head_bank[c] = 4'(1 << ((c + int'(head[1:0])) % 4));

    // checks
    ring_bound: assert property (@(posedge clk) disable iff (reset || !checks_armed) !(write[c] && full[c]) && (!full[c] || tail == head));
    writes_in_flight: assert property (@(posedge clk) disable iff (reset || !checks_armed) 5'(tail - written_tail) <= 5'd2);
    read_written: assert property (@(posedge clk) disable iff (reset || !checks_armed) !(read[c] && !nonempty[c]));
  end

endmodule
