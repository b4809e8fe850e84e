module sfe_bist #(
  parameter int MEMORIES = 5
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         run,

  output logic                         active,
  output logic                         chip_enable,
  output logic                         write_enable,
  output logic [7:0]                   address,
  output logic                         write_bit,
  input  logic [MEMORIES-1:0][127:0]   read_data,

  output logic                         done,
  output logic                         fail
);

  logic                running;
  logic [2:0]          element;
  logic                second;
  logic [7:0]          step;
  logic                single;
  logic                descending;
  logic                last_operation;
  logic                check;
  logic                expected;
  logic [MEMORIES-1:0] all_ones;
  logic [MEMORIES-1:0] all_zeros;
  logic [MEMORIES-1:0] miscompare;
  logic                finishing;

  // march c- elements
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  assign single = element == 3'd0 || element == 3'd5;
  assign descending = element == 3'd3 || element == 3'd4;
  assign last_operation = single || second;

  // sram operation
  assign chip_enable = running;
  assign write_enable = running && (element == 3'd0 || second);
  assign address = descending ? ~step : step;
  assign write_bit = element[0];

  // sequencer
  always_ff @(posedge clk) begin
    if (reset || !run) begin
      active <= 1'b0;
      running <= 1'b0;
      element <= '0;
      second <= 1'b0;
      step <= '0;
    end else begin
      active <= 1'b1;

      if (!active) begin
        running <= 1'b1;
      end

      if (running) begin
        second <= !single && !second;
      end

      if (running && last_operation) begin
        step <= step + 8'd1;
        if (step == 8'hff && element == 3'd5) begin
          running <= 1'b0;
        end
        if (step == 8'hff && element != 3'd5) begin
          element <= element + 3'd1;
        end
      end
    end
  end

  // comparators
  // Reduce each word to all ones and all zeros before the expected bit is applied, so the expected register
  // does not fan out to every read data bit.
  always_comb begin
    for (int memory = 0; memory < MEMORIES; memory++) begin
      all_ones[memory] = &read_data[memory];
      all_zeros[memory] = !(|read_data[memory]);
    end
  end

  // The read data is compared one cycle after the read and folded into fail one cycle later. done waits out
  // both stages, so fail is final when done rises.
  always_ff @(posedge clk) begin
    if (reset || !run) begin
      check <= 1'b0;
      expected <= 1'b0;
      miscompare <= '0;
      finishing <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      check <= running && !write_enable;
      expected <= !element[0];

      for (int memory = 0; memory < MEMORIES; memory++) begin
        miscompare[memory] <= check && (expected ? !all_ones[memory] : !all_zeros[memory]);
      end

      fail <= fail || (|miscompare);
      finishing <= active && !running;
      done <= finishing;
    end
  end

endmodule
