`timescale 1ns/1ps

module scan_flush_tb;

`include "chains.vh"

  reg clk = 1'b0;
  reg test_mode = 1'b1;
  reg scan_en = 1'b1;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;
  reg [8*CYCLES-1:0] seen [0:CHAINS-1];
  integer cycle;
  integer chain;

`include "dut.vh"

  // shift at 100 MHz, launch on the falling edge and sample just before it
  initial begin
    load_patterns;
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        scan_in[chain] = cycle < BITS ? pattern[chain][cycle] : 1'b0;
      end
      #5 clk = 1'b1;
      #4;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        case (scan_out[chain])
          1'b0: seen[chain][8*cycle +: 8] = "0";
          1'b1: seen[chain][8*cycle +: 8] = "1";
          default: seen[chain][8*cycle +: 8] = "x";
        endcase
      end
      #1 clk = 1'b0;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %0d %0s", chain, seen[chain]);
    end
    $display("shift done");
    $finish;
  end

endmodule
