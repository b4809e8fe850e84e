`timescale 1ns/1ps

module sfe_xcheck_tb;

  logic clk = 1'b0;
  logic rst_n = 1'bx;
  logic tck = 1'b0;
  logic trst_n = 1'bx;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

  logic [127:0] s_axis_tdata = 'x;
  logic [10:0]  s_axis_tuser = 'x;
  logic         s_axis_tlast = 1'bx;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;

  logic [127:0] m_axis0_tdata, m_axis1_tdata, m_axis2_tdata, m_axis3_tdata;
  logic [8:0]   m_axis0_tuser, m_axis1_tuser, m_axis2_tuser, m_axis3_tuser;
  logic         m_axis0_tvalid, m_axis1_tvalid, m_axis2_tvalid, m_axis3_tvalid;
  logic [3:0]   m_axis_tready = 4'b1111;

  logic [35:0]  scan_out;

  integer cycle = 0;
  integer errors = 0;
  logic checking = 1'b0;

  always #0.470588 clk = ~clk;
  always #20 tck = ~tck;

  sfe dut (
    .clk, .rst_n,
    .s_axis_tdata, .s_axis_tuser, .s_axis_tlast, .s_axis_tvalid, .s_axis_tready,
    .m_axis0_tdata, .m_axis0_tuser, .m_axis0_tvalid, .m_axis0_tready (m_axis_tready[0]),
    .m_axis1_tdata, .m_axis1_tuser, .m_axis1_tvalid, .m_axis1_tready (m_axis_tready[1]),
    .m_axis2_tdata, .m_axis2_tuser, .m_axis2_tvalid, .m_axis2_tready (m_axis_tready[2]),
    .m_axis3_tdata, .m_axis3_tuser, .m_axis3_tvalid, .m_axis3_tready (m_axis_tready[3]),
    .tck, .trst_n, .tms, .tdi, .tdo,
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (36'b0), .scan_out
  );

  // control outputs
  wire [4:0] control = {s_axis_tready, m_axis0_tvalid, m_axis1_tvalid, m_axis2_tvalid, m_axis3_tvalid};

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (checking && ^control === 1'bx) begin
      errors = errors + 1;
      if (errors < 10)
        $display("XCHECK unknown control output %b at cycle %0d", control, cycle);
    end
  end


  // watchdog
  initial begin
    #5000;
    $display("XCHECK FAIL no progress by 5 us, %0d cycles with an unknown control output", errors);
    $finish;
  end

  task automatic send(input logic [127:0] data, input logic [10:0] user, input logic last);
    s_axis_tdata <= data;
    s_axis_tuser <= user;
    s_axis_tlast <= last;
    s_axis_tvalid <= 1'b1;
    @(posedge clk);
    while (s_axis_tready !== 1'b1)
      @(posedge clk);
    s_axis_tvalid <= 1'b0;
    s_axis_tdata <= 'x;
    s_axis_tuser <= 'x;
  endtask

  initial begin
    // resets from an unknown start
    repeat (3) @(posedge clk);
    if (!$test$plusargs("skip_reset")) begin
      rst_n = 1'b0;
      trst_n = 1'b0;
    end
    repeat (2) @(posedge clk);
    #50;
    trst_n = 1'b1;
    @(posedge clk);
    rst_n = 1'b1;

    // every control output known from the first cycle after the release
    @(posedge clk);
    checking = 1'b1;
    repeat (400) @(posedge clk);

    // a bitmap write, then events
    send({120'b0, 8'd0, 4'b0, 4'd2}, 11'h401, 1'b0);
    send({128{1'b1}}, 11'h400, 1'b1);
    repeat (8) send({4{32'h5a5a0000}}, 11'h000, 1'b0);
    send({104'b0, 8'd5, 12'b0, 4'd3}, 11'h401, 1'b1);
    repeat (300) @(posedge clk);

    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d cycles with an unknown control output", errors);
    $finish;
  end

endmodule
