module sfe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] s_axis_tdata,
  input  logic [10:0]  s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  output logic [127:0] m_axis0_tdata,
  output logic [8:0]   m_axis0_tuser,
  output logic         m_axis0_tvalid,
  input  logic         m_axis0_tready,
  output logic [127:0] m_axis1_tdata,
  output logic [8:0]   m_axis1_tuser,
  output logic         m_axis1_tvalid,
  input  logic         m_axis1_tready,
  output logic [127:0] m_axis2_tdata,
  output logic [8:0]   m_axis2_tuser,
  output logic         m_axis2_tvalid,
  input  logic         m_axis2_tready,
  output logic [127:0] m_axis3_tdata,
  output logic [8:0]   m_axis3_tuser,
  output logic         m_axis3_tvalid,
  input  logic         m_axis3_tready,
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  logic         ingress_enable;
  logic         egress_enable;
  logic [3:0]   column_reset;
  logic [7:0]   partition_rst_n;
  logic [7:0]   partition_bist_run;
  logic         bist_run;

  logic         head_valid;
  logic [1:0]   head_kind;
  logic [3:0]   head_target;
  logic [9:0]   head_index;
  logic [127:0] head_data;
  logic         head_pop;

  logic [4:0]   spine_valid;
  logic [1:0]   spine_kind [5];
  logic [3:0]   spine_target [5];
  logic [9:0]   spine_index [5];
  logic [127:0] spine_data [5];
  logic [7:0]   credit_chain [5];
  logic [15:0]  status_chain [5];

  logic [7:0]   partition_bus_valid;
  logic [7:0]   bus_credit;
  logic [7:0]   drain_valid;
  logic [7:0]   drain_reply;
  logic [4:0]   drain_consumer [8];
  logic [127:0] drain_data [8];
  logic [7:0]   drain_ready;
  logic [7:0]   bist_done;
  logic [7:0]   bist_fail;

  logic [3:0]   send_valid;
  logic [3:0]   send_reply;
  logic [3:0]   send_south;
  logic [4:0]   send_consumer [4];
  logic [127:0] send_data [4];
  logic [3:0]   egress_credit;

  logic [3:0]   unused_scan_in;
  logic         unused_east_valid;
  logic [3:0]   unused_east_target;

  // resets and test access
  sfe_reset reset_control (
    .clk                (clk),
    .rst_n              (rst_n),
    .bist_run           (bist_run),
    .ingress_enable     (ingress_enable),
    .egress_enable      (egress_enable),
    .column_reset       (column_reset),
    .partition_rst_n    (partition_rst_n),
    .partition_bist_run (partition_bist_run)
  );

  sfe_tap tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .clk         (clk),
    .bist_status (status_chain[0]),
    .bist_run    (bist_run)
  );

  // ingress and bus issue
  sfe_ingress ingress (
    .clk           (clk),
    .reset         (column_reset[0]),
    .scan_en       (scan_en),
    .enable        (ingress_enable),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .head_valid    (head_valid),
    .head_kind     (head_kind),
    .head_target   (head_target),
    .head_index    (head_index),
    .head_data     (head_data),
    .head_pop      (head_pop)
  );

  sfe_bus_issue bus_issue (
    .clk           (clk),
    .reset         (column_reset[0]),
    .head_valid    (head_valid),
    .head_target   (head_target),
    .head_pop      (head_pop),
    .credit_return (credit_chain[0])
  );

  assign spine_valid[0] = head_pop;
  assign spine_kind[0] = head_kind;
  assign spine_target[0] = head_target;
  assign spine_index[0] = head_index;
  assign spine_data[0] = head_data;
  assign credit_chain[4] = 8'd0;
  assign status_chain[4] = 16'd0;

  // bus stages, one for each column
  sfe_bus_stage #(
    .COLUMN (0)
  ) bus_stage0 (
    .clk          (clk),
    .reset        (column_reset[0]),
    .scan_en      (scan_en),
    .in_valid     (spine_valid[0]),
    .in_kind      (spine_kind[0]),
    .in_target    (spine_target[0]),
    .in_index     (spine_index[0]),
    .in_data      (spine_data[0]),
    .out_valid    (spine_valid[1]),
    .out_kind     (spine_kind[1]),
    .out_target   (spine_target[1]),
    .out_index    (spine_index[1]),
    .out_data     (spine_data[1]),
    .north_valid  (partition_bus_valid[0]),
    .south_valid  (partition_bus_valid[1]),
    .north_credit (bus_credit[0]),
    .south_credit (bus_credit[1]),
    .credit_east  (credit_chain[1]),
    .credit_west  (credit_chain[0]),
    .north_done   (bist_done[0]),
    .north_fail   (bist_fail[0]),
    .south_done   (bist_done[1]),
    .south_fail   (bist_fail[1]),
    .status_east  (status_chain[1]),
    .status_west  (status_chain[0])
  );

  sfe_bus_stage #(
    .COLUMN (1)
  ) bus_stage1 (
    .clk          (clk),
    .reset        (column_reset[1]),
    .scan_en      (scan_en),
    .in_valid     (spine_valid[1]),
    .in_kind      (spine_kind[1]),
    .in_target    (spine_target[1]),
    .in_index     (spine_index[1]),
    .in_data      (spine_data[1]),
    .out_valid    (spine_valid[2]),
    .out_kind     (spine_kind[2]),
    .out_target   (spine_target[2]),
    .out_index    (spine_index[2]),
    .out_data     (spine_data[2]),
    .north_valid  (partition_bus_valid[2]),
    .south_valid  (partition_bus_valid[3]),
    .north_credit (bus_credit[2]),
    .south_credit (bus_credit[3]),
    .credit_east  (credit_chain[2]),
    .credit_west  (credit_chain[1]),
    .north_done   (bist_done[2]),
    .north_fail   (bist_fail[2]),
    .south_done   (bist_done[3]),
    .south_fail   (bist_fail[3]),
    .status_east  (status_chain[2]),
    .status_west  (status_chain[1])
  );

  sfe_bus_stage #(
    .COLUMN (2)
  ) bus_stage2 (
    .clk          (clk),
    .reset        (column_reset[2]),
    .scan_en      (scan_en),
    .in_valid     (spine_valid[2]),
    .in_kind      (spine_kind[2]),
    .in_target    (spine_target[2]),
    .in_index     (spine_index[2]),
    .in_data      (spine_data[2]),
    .out_valid    (spine_valid[3]),
    .out_kind     (spine_kind[3]),
    .out_target   (spine_target[3]),
    .out_index    (spine_index[3]),
    .out_data     (spine_data[3]),
    .north_valid  (partition_bus_valid[4]),
    .south_valid  (partition_bus_valid[5]),
    .north_credit (bus_credit[4]),
    .south_credit (bus_credit[5]),
    .credit_east  (credit_chain[3]),
    .credit_west  (credit_chain[2]),
    .north_done   (bist_done[4]),
    .north_fail   (bist_fail[4]),
    .south_done   (bist_done[5]),
    .south_fail   (bist_fail[5]),
    .status_east  (status_chain[3]),
    .status_west  (status_chain[2])
  );

  sfe_bus_stage #(
    .COLUMN (3)
  ) bus_stage3 (
    .clk          (clk),
    .reset        (column_reset[3]),
    .scan_en      (scan_en),
    .in_valid     (spine_valid[3]),
    .in_kind      (spine_kind[3]),
    .in_target    (spine_target[3]),
    .in_index     (spine_index[3]),
    .in_data      (spine_data[3]),
    .out_valid    (spine_valid[4]),
    .out_kind     (spine_kind[4]),
    .out_target   (spine_target[4]),
    .out_index    (spine_index[4]),
    .out_data     (spine_data[4]),
    .north_valid  (partition_bus_valid[6]),
    .south_valid  (partition_bus_valid[7]),
    .north_credit (bus_credit[6]),
    .south_credit (bus_credit[7]),
    .credit_east  (credit_chain[4]),
    .credit_west  (credit_chain[3]),
    .north_done   (bist_done[6]),
    .north_fail   (bist_fail[6]),
    .south_done   (bist_done[7]),
    .south_fail   (bist_fail[7]),
    .status_east  (status_chain[4]),
    .status_west  (status_chain[3])
  );

  // partitions
  sfe_partition partition0 (
    .clk            (clk),
    .rst_n          (partition_rst_n[0]),
    .bus_valid      (partition_bus_valid[0]),
    .bus_kind       (spine_kind[1]),
    .bus_index      (spine_index[1]),
    .bus_data       (spine_data[1]),
    .bus_credit     (bus_credit[0]),
    .drain_valid    (drain_valid[0]),
    .drain_reply    (drain_reply[0]),
    .drain_consumer (drain_consumer[0]),
    .drain_data     (drain_data[0]),
    .drain_ready    (drain_ready[0]),
    .bist_run       (partition_bist_run[0]),
    .bist_done      (bist_done[0]),
    .bist_fail      (bist_fail[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  sfe_partition partition1 (
    .clk            (clk),
    .rst_n          (partition_rst_n[1]),
    .bus_valid      (partition_bus_valid[1]),
    .bus_kind       (spine_kind[1]),
    .bus_index      (spine_index[1]),
    .bus_data       (spine_data[1]),
    .bus_credit     (bus_credit[1]),
    .drain_valid    (drain_valid[1]),
    .drain_reply    (drain_reply[1]),
    .drain_consumer (drain_consumer[1]),
    .drain_data     (drain_data[1]),
    .drain_ready    (drain_ready[1]),
    .bist_run       (partition_bist_run[1]),
    .bist_done      (bist_done[1]),
    .bist_fail      (bist_fail[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  sfe_partition partition2 (
    .clk            (clk),
    .rst_n          (partition_rst_n[2]),
    .bus_valid      (partition_bus_valid[2]),
    .bus_kind       (spine_kind[2]),
    .bus_index      (spine_index[2]),
    .bus_data       (spine_data[2]),
    .bus_credit     (bus_credit[2]),
    .drain_valid    (drain_valid[2]),
    .drain_reply    (drain_reply[2]),
    .drain_consumer (drain_consumer[2]),
    .drain_data     (drain_data[2]),
    .drain_ready    (drain_ready[2]),
    .bist_run       (partition_bist_run[2]),
    .bist_done      (bist_done[2]),
    .bist_fail      (bist_fail[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  sfe_partition partition3 (
    .clk            (clk),
    .rst_n          (partition_rst_n[3]),
    .bus_valid      (partition_bus_valid[3]),
    .bus_kind       (spine_kind[2]),
    .bus_index      (spine_index[2]),
    .bus_data       (spine_data[2]),
    .bus_credit     (bus_credit[3]),
    .drain_valid    (drain_valid[3]),
    .drain_reply    (drain_reply[3]),
    .drain_consumer (drain_consumer[3]),
    .drain_data     (drain_data[3]),
    .drain_ready    (drain_ready[3]),
    .bist_run       (partition_bist_run[3]),
    .bist_done      (bist_done[3]),
    .bist_fail      (bist_fail[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16])
  );

  sfe_partition partition4 (
    .clk            (clk),
    .rst_n          (partition_rst_n[4]),
    .bus_valid      (partition_bus_valid[4]),
    .bus_kind       (spine_kind[3]),
    .bus_index      (spine_index[3]),
    .bus_data       (spine_data[3]),
    .bus_credit     (bus_credit[4]),
    .drain_valid    (drain_valid[4]),
    .drain_reply    (drain_reply[4]),
    .drain_consumer (drain_consumer[4]),
    .drain_data     (drain_data[4]),
    .drain_ready    (drain_ready[4]),
    .bist_run       (partition_bist_run[4]),
    .bist_done      (bist_done[4]),
    .bist_fail      (bist_fail[4]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20])
  );

  sfe_partition partition5 (
    .clk            (clk),
    .rst_n          (partition_rst_n[5]),
    .bus_valid      (partition_bus_valid[5]),
    .bus_kind       (spine_kind[3]),
    .bus_index      (spine_index[3]),
    .bus_data       (spine_data[3]),
    .bus_credit     (bus_credit[5]),
    .drain_valid    (drain_valid[5]),
    .drain_reply    (drain_reply[5]),
    .drain_consumer (drain_consumer[5]),
    .drain_data     (drain_data[5]),
    .drain_ready    (drain_ready[5]),
    .bist_run       (partition_bist_run[5]),
    .bist_done      (bist_done[5]),
    .bist_fail      (bist_fail[5]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24])
  );

  sfe_partition partition6 (
    .clk            (clk),
    .rst_n          (partition_rst_n[6]),
    .bus_valid      (partition_bus_valid[6]),
    .bus_kind       (spine_kind[4]),
    .bus_index      (spine_index[4]),
    .bus_data       (spine_data[4]),
    .bus_credit     (bus_credit[6]),
    .drain_valid    (drain_valid[6]),
    .drain_reply    (drain_reply[6]),
    .drain_consumer (drain_consumer[6]),
    .drain_data     (drain_data[6]),
    .drain_ready    (drain_ready[6]),
    .bist_run       (partition_bist_run[6]),
    .bist_done      (bist_done[6]),
    .bist_fail      (bist_fail[6]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28])
  );

  sfe_partition partition7 (
    .clk            (clk),
    .rst_n          (partition_rst_n[7]),
    .bus_valid      (partition_bus_valid[7]),
    .bus_kind       (spine_kind[4]),
    .bus_index      (spine_index[4]),
    .bus_data       (spine_data[4]),
    .bus_credit     (bus_credit[7]),
    .drain_valid    (drain_valid[7]),
    .drain_reply    (drain_reply[7]),
    .drain_consumer (drain_consumer[7]),
    .drain_data     (drain_data[7]),
    .drain_ready    (drain_ready[7]),
    .bist_run       (partition_bist_run[7]),
    .bist_done      (bist_done[7]),
    .bist_fail      (bist_fail[7]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[35:32]),
    .scan_out       (scan_out[35:32])
  );

  // mergers and egress, one for each column
  sfe_merger #(
    .CREDITS (8)
  ) merger0 (
    .clk                  (clk),
    .reset                (column_reset[0]),
    .scan_en              (scan_en),
    .north_drain_valid    (drain_valid[0]),
    .north_drain_reply    (drain_reply[0]),
    .north_drain_consumer (drain_consumer[0]),
    .north_drain_data     (drain_data[0]),
    .north_drain_ready    (drain_ready[0]),
    .south_drain_valid    (drain_valid[1]),
    .south_drain_reply    (drain_reply[1]),
    .south_drain_consumer (drain_consumer[1]),
    .south_drain_data     (drain_data[1]),
    .south_drain_ready    (drain_ready[1]),
    .credit_return        (egress_credit[0]),
    .send_valid           (send_valid[0]),
    .send_reply           (send_reply[0]),
    .send_south           (send_south[0]),
    .send_consumer        (send_consumer[0]),
    .send_data            (send_data[0])
  );

  sfe_egress #(
    .PORT (0)
  ) egress0 (
    .clk           (clk),
    .reset         (column_reset[3]),
    .scan_en       (scan_en),
    .enable        (egress_enable),
    .in_valid      (send_valid[0]),
    .in_reply      (send_reply[0]),
    .in_south      (send_south[0]),
    .in_consumer   (send_consumer[0]),
    .in_data       (send_data[0]),
    .credit_return (egress_credit[0]),
    .m_axis_tdata  (m_axis0_tdata),
    .m_axis_tuser  (m_axis0_tuser),
    .m_axis_tvalid (m_axis0_tvalid),
    .m_axis_tready (m_axis0_tready)
  );

  sfe_merger #(
    .CREDITS (6)
  ) merger1 (
    .clk                  (clk),
    .reset                (column_reset[1]),
    .scan_en              (scan_en),
    .north_drain_valid    (drain_valid[2]),
    .north_drain_reply    (drain_reply[2]),
    .north_drain_consumer (drain_consumer[2]),
    .north_drain_data     (drain_data[2]),
    .north_drain_ready    (drain_ready[2]),
    .south_drain_valid    (drain_valid[3]),
    .south_drain_reply    (drain_reply[3]),
    .south_drain_consumer (drain_consumer[3]),
    .south_drain_data     (drain_data[3]),
    .south_drain_ready    (drain_ready[3]),
    .credit_return        (egress_credit[1]),
    .send_valid           (send_valid[1]),
    .send_reply           (send_reply[1]),
    .send_south           (send_south[1]),
    .send_consumer        (send_consumer[1]),
    .send_data            (send_data[1])
  );

  sfe_egress #(
    .PORT (1)
  ) egress1 (
    .clk           (clk),
    .reset         (column_reset[3]),
    .scan_en       (scan_en),
    .enable        (egress_enable),
    .in_valid      (send_valid[1]),
    .in_reply      (send_reply[1]),
    .in_south      (send_south[1]),
    .in_consumer   (send_consumer[1]),
    .in_data       (send_data[1]),
    .credit_return (egress_credit[1]),
    .m_axis_tdata  (m_axis1_tdata),
    .m_axis_tuser  (m_axis1_tuser),
    .m_axis_tvalid (m_axis1_tvalid),
    .m_axis_tready (m_axis1_tready)
  );

  sfe_merger #(
    .CREDITS (4)
  ) merger2 (
    .clk                  (clk),
    .reset                (column_reset[2]),
    .scan_en              (scan_en),
    .north_drain_valid    (drain_valid[4]),
    .north_drain_reply    (drain_reply[4]),
    .north_drain_consumer (drain_consumer[4]),
    .north_drain_data     (drain_data[4]),
    .north_drain_ready    (drain_ready[4]),
    .south_drain_valid    (drain_valid[5]),
    .south_drain_reply    (drain_reply[5]),
    .south_drain_consumer (drain_consumer[5]),
    .south_drain_data     (drain_data[5]),
    .south_drain_ready    (drain_ready[5]),
    .credit_return        (egress_credit[2]),
    .send_valid           (send_valid[2]),
    .send_reply           (send_reply[2]),
    .send_south           (send_south[2]),
    .send_consumer        (send_consumer[2]),
    .send_data            (send_data[2])
  );

  sfe_egress #(
    .PORT (2)
  ) egress2 (
    .clk           (clk),
    .reset         (column_reset[3]),
    .scan_en       (scan_en),
    .enable        (egress_enable),
    .in_valid      (send_valid[2]),
    .in_reply      (send_reply[2]),
    .in_south      (send_south[2]),
    .in_consumer   (send_consumer[2]),
    .in_data       (send_data[2]),
    .credit_return (egress_credit[2]),
    .m_axis_tdata  (m_axis2_tdata),
    .m_axis_tuser  (m_axis2_tuser),
    .m_axis_tvalid (m_axis2_tvalid),
    .m_axis_tready (m_axis2_tready)
  );

  sfe_merger #(
    .CREDITS (2)
  ) merger3 (
    .clk                  (clk),
    .reset                (column_reset[3]),
    .scan_en              (scan_en),
    .north_drain_valid    (drain_valid[6]),
    .north_drain_reply    (drain_reply[6]),
    .north_drain_consumer (drain_consumer[6]),
    .north_drain_data     (drain_data[6]),
    .north_drain_ready    (drain_ready[6]),
    .south_drain_valid    (drain_valid[7]),
    .south_drain_reply    (drain_reply[7]),
    .south_drain_consumer (drain_consumer[7]),
    .south_drain_data     (drain_data[7]),
    .south_drain_ready    (drain_ready[7]),
    .credit_return        (egress_credit[3]),
    .send_valid           (send_valid[3]),
    .send_reply           (send_reply[3]),
    .send_south           (send_south[3]),
    .send_consumer        (send_consumer[3]),
    .send_data            (send_data[3])
  );

  sfe_egress #(
    .PORT (3)
  ) egress3 (
    .clk           (clk),
    .reset         (column_reset[3]),
    .scan_en       (scan_en),
    .enable        (egress_enable),
    .in_valid      (send_valid[3]),
    .in_reply      (send_reply[3]),
    .in_south      (send_south[3]),
    .in_consumer   (send_consumer[3]),
    .in_data       (send_data[3]),
    .credit_return (egress_credit[3]),
    .m_axis_tdata  (m_axis3_tdata),
    .m_axis_tuser  (m_axis3_tuser),
    .m_axis_tvalid (m_axis3_tvalid),
    .m_axis_tready (m_axis3_tready)
  );

  // the top's own chains are stitched by the flow, so their outputs stay low until then.
  assign scan_out[3:0] = 4'd0;
  assign unused_scan_in = scan_in[3:0];
  assign unused_east_valid = spine_valid[4];
  assign unused_east_target = spine_target[4];

endmodule
