module unknown (a,
    y);
 input a;
 output y;

 wire middle;

 BUFx2_ASAP7_75t_R buffer0 (.A(a), .Y(middle));
 plain_buffer buffer1 (.A(middle), .Y(y));
endmodule
