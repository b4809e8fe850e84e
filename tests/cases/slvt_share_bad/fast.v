module fast (a,
    y);
 input a;
 output y;

 wire [7:0] stage;

 BUFx2_ASAP7_75t_SL buffer0 (.A(a), .Y(stage[0]));
 BUFx2_ASAP7_75t_SL buffer1 (.A(stage[0]), .Y(stage[1]));
 BUFx2_ASAP7_75t_SL buffer2 (.A(stage[1]), .Y(stage[2]));
 BUFx2_ASAP7_75t_SL buffer3 (.A(stage[2]), .Y(stage[3]));
 BUFx2_ASAP7_75t_R buffer4 (.A(stage[3]), .Y(stage[4]));
 BUFx2_ASAP7_75t_R buffer5 (.A(stage[4]), .Y(stage[5]));
 BUFx2_ASAP7_75t_L buffer6 (.A(stage[5]), .Y(stage[6]));
 BUFx2_ASAP7_75t_L buffer7 (.A(stage[6]), .Y(stage[7]));
 INVx1_ASAP7_75t_R invert0 (.A(stage[7]),
    .Y(y));
 TAPCELL_ASAP7_75t_L tap0 ();
 TAPCELL_ASAP7_75t_L tap1 ();
endmodule
