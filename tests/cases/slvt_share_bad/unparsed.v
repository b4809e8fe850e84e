module unparsed (a,
    y);
 input a;
 output y;

 wire middle;

 BUFx2_ASAP7_75t_R buffer0 (.A(a), .Y(middle));
 BUFx2_ASAP7_75t_R buffer2 .A(a) .Y(y);
endmodule
