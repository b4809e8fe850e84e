module sfe_crossbar #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic [LANES-1:0]        lane_valid,
  input  logic [LANES-1:0][3:0]   lane_bank,
  input  logic [LANES-1:0][7:0]   lane_address,
  input  logic [LANES-1:0][127:0] lane_payload,
  input  logic                    read_valid,
  input  logic [3:0]              read_bank,
  input  logic [7:0]              read_address,
  output logic [3:0]              write_bank_set,
  output logic [31:0]             written,
  output logic [3:0]              bank_chip_enable,
  output logic [3:0]              bank_write_enable,
  output logic [3:0][7:0]         bank_address,
  output logic [3:0][127:0]       bank_write_data
);

  // checks start once a reset has arrived, since the partition's reset is itself a register
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  logic [3:0]        write_request;
  logic [3:0]        read_request;
  logic [3:0][7:0]   copy_address;
  logic [3:0][127:0] copy_data;
  logic [3:0][31:0]  written_by_bank;

  // lanes to banks
  for (genvar b = 0; b < 4; b++) begin : bank
    logic [LANES-1:0] hit;
    logic [7:0]       address;
    logic [127:0]     data;

    for (genvar j = 0; j < LANES; j++) begin : lane
      assign hit[j] = lane_bank[j][b];
    end

    always_comb begin
      address = '0;
      data = '0;
      for (int j = 0; j < LANES; j++) begin
        if (hit[j]) begin
          address = address | lane_address[j];
          data = data | lane_payload[j];
        end
      end
    end

    assign copy_address[b] = address;
    assign copy_data[b] = data;
    assign write_request[b] = |(hit & lane_valid);
  end

  assign write_bank_set = write_request;
  assign read_request = read_valid ? read_bank : 4'b0000;

  // bank input registers
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_chip_enable <= '0;
      bank_write_enable <= '0;
    end else begin
      bank_chip_enable <= write_request | read_request;
      bank_write_enable <= write_request;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : bank_register
    always_ff @(posedge clk) begin
      bank_address[b] <= write_request[b] ? copy_address[b] : read_address;
      bank_write_data[b] <= copy_data[b];
    end
  end

  // completed writes
  for (genvar b = 0; b < 4; b++) begin : completed
    assign written_by_bank[b] = bank_write_enable[b] ? 32'(1) << bank_address[b][7:3] : '0;
  end

  assign written = written_by_bank[0] | written_by_bank[1] | written_by_bank[2] | written_by_bank[3];

  // checks
  no_read_on_write: assert property (@(posedge clk) disable iff (reset || !checks_armed) (write_request & read_request) == 4'b0000);
  one_read: assert property (@(posedge clk) disable iff (reset || !checks_armed) (read_request & (read_request - 4'd1)) == 4'b0000);

endmodule
