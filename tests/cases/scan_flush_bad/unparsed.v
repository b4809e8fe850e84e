module scan_flush_bad (clk,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input test_mode;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire low;
 TIELOx1_ASAP7_75t_R tie (.L(low));
 SDFHx1_ASAP7_75t_R flop00 (.CLK(clk), .D(low), .QN(scan_out[0]), .SE(scan_en), .SI(scan_in[0]))
 SDFHx1_ASAP7_75t_R flop01 (.CLK(clk) .D(low), .QN(scan_out[1]), .SE(scan_en), .SI(scan_in[1]));
endmodule
