module sfe_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_run,
  output logic       ingress_enable,
  output logic       egress_enable,
  output logic [3:0] column_reset,
  output logic [7:0] partition_rst_n,
  output logic [7:0] partition_bist_run
);

  logic [5:0] core_count;
  logic       core_reset;
  logic [5:0] datapath_count;
  logic       datapath_reset;
  logic [3:0] north_rst_n;
  logic [3:0] south_rst_n;
  logic [3:0] north_bist_run;
  logic [3:0] south_bist_run;
  logic       release_west;
  logic       release_east;
  logic       egress_armed;
  logic       bist_east;

  sfe_synchronizer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) reset_synchronizer (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (release_west)
  );

  // core reset, 32 cycles after the synchronized release
  always_ff @(posedge clk) begin
    if (!release_west) begin
      core_count <= '0;
    end else if (core_reset) begin
      core_count <= core_count + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!release_west) begin
      core_reset <= 1'b1;
    end else if (core_count == 6'd31) begin
      core_reset <= 1'b0;
    end
  end

  // the datapath restarts its own count when BIST ends, so the top stays in reset for 32 cycles
  // after the partitions see bist_run fall and no credit or drain pulse can reach a counter
  // that has already left reset.
  always_ff @(posedge clk) begin
    if (!release_west || bist_run) begin
      datapath_count <= '0;
    end else if (datapath_reset) begin
      datapath_count <= datapath_count + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!release_west || bist_run) begin
      datapath_reset <= 1'b1;
    end else if (datapath_count == 6'd31) begin
      datapath_reset <= 1'b0;
    end
  end

  // A second synchronizer at the east edge drops the egress valids as soon as rst_n falls. they
  // stay low until the column reset has reached the output registers, since a short rst_n pulse
  // releases this synchronizer before the reset has travelled the spine. it takes the west
  // release as its input, because synthesis merges two synchronizers of a constant into one.
  sfe_synchronizer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) egress_synchronizer (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (release_west),
    .q     (release_east)
  );

  always_ff @(posedge clk) begin
    if (!release_east) begin
      egress_armed <= 1'b0;
    end else if (column_reset[3]) begin
      egress_armed <= 1'b1;
    end
  end

  // the ports close on the synchronized run level itself, a few cycles before the datapath
  // reset has travelled the spine. the east copy is qualified by the east release, which
  // changes nothing at the port and keeps synthesis from merging it with the partition copies.
  always_ff @(posedge clk) begin
    bist_east <= bist_run & release_east;
  end

  assign ingress_enable = release_west & !bist_run;
  assign egress_enable = release_east & egress_armed & !bist_east;

  // column copies along the spine
  always_ff @(posedge clk) begin
    column_reset[0] <= datapath_reset;
    column_reset[3:1] <= column_reset[2:0];
  end

  // partition controls, one register per partition pin
  always_ff @(posedge clk) begin
    north_rst_n[0] <= !core_reset;
    north_rst_n[3:1] <= north_rst_n[2:0];
    south_rst_n[0] <= !core_reset;
    south_rst_n[3:1] <= south_rst_n[2:0];
    north_bist_run[0] <= bist_run;
    north_bist_run[3:1] <= north_bist_run[2:0];
    south_bist_run[0] <= bist_run;
    south_bist_run[3:1] <= south_bist_run[2:0];
  end

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      partition_rst_n[2 * column] = north_rst_n[column];
      partition_rst_n[2 * column + 1] = south_rst_n[column];
      partition_bist_run[2 * column] = north_bist_run[column];
      partition_bist_run[2 * column + 1] = south_bist_run[column];
    end
  end

endmodule
