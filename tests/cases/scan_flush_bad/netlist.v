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
 wire chain0_a;
 wire chain0_b;
 wire chain0_c;
 wire chain1_a;
 wire chain1_b;
 wire chain2_a;
 wire chain2_b;
 wire chain2_clock;
 wire chain3_a;
 wire chain3_b;
 wire chain3_c;

 TIELOx1_ASAP7_75t_R tie (.L(low));

 // chain 0 is sound, with three flops and an inverter, so it does not invert
 SDFHx1_ASAP7_75t_R flop00 (.CLK(clk), .D(low), .QN(chain0_a), .SE(scan_en), .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R flop01 (.CLK(clk), .D(low), .QN(chain0_b), .SE(scan_en), .SI(chain0_a));
 INVx1_ASAP7_75t_R invert0 (.A(chain0_b), .Y(chain0_c));
 SDFHx1_ASAP7_75t_R flop02 (.CLK(clk), .D(low), .QN(scan_out[0]), .SE(scan_en), .SI(chain0_c));

 // chain 1 traces whole, but its middle flop has its scan enable tied low
 SDFHx1_ASAP7_75t_R flop10 (.CLK(clk), .D(low), .QN(chain1_a), .SE(scan_en), .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R flop11 (.CLK(clk), .D(low), .QN(chain1_b), .SE(low), .SI(chain1_a));
 SDFHx1_ASAP7_75t_R flop12 (.CLK(clk), .D(low), .QN(scan_out[1]), .SE(scan_en), .SI(chain1_b));

 // chain 2 traces whole, but its middle flop sits behind a clock gate that never opens
 ICGx1_ASAP7_75t_R gate2 (.CLK(clk), .ENA(low), .SE(low), .GCLK(chain2_clock));
 SDFHx1_ASAP7_75t_R flop20 (.CLK(clk), .D(low), .QN(chain2_a), .SE(scan_en), .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R flop21 (.CLK(chain2_clock), .D(low), .QN(chain2_b), .SE(scan_en), .SI(chain2_a));
 SDFHx1_ASAP7_75t_R flop22 (.CLK(clk), .D(low), .QN(scan_out[2]), .SE(scan_en), .SI(chain2_b));

 // chain 3 forks, since its first flop feeds the scan inputs of both others
 SDFHx1_ASAP7_75t_R flop30 (.CLK(clk), .D(low), .QN(chain3_a), .SE(scan_en), .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_R flop31 (.CLK(clk), .D(low), .QN(chain3_b), .SE(scan_en), .SI(chain3_a));
 BUFx2_ASAP7_75t_R buffer3 (.A(chain3_a), .Y(chain3_c));
 SDFHx1_ASAP7_75t_R flop32 (.CLK(clk), .D(low), .QN(scan_out[3]), .SE(scan_en), .SI(chain3_c));
endmodule
