module sfe_bus_issue (
  input  logic       clk,
  input  logic       reset,
  input  logic       head_valid,
  input  logic [3:0] head_target,
  output logic       head_pop,
  input  logic [7:0] credit_return
);

  logic [4:0] credits [8];
  logic [7:0] needed;
  logic [7:0] available;

  // partitions addressed
  always_comb begin
    needed = 8'd0;
    if (head_target[3]) begin
      needed = 8'hff;
    end else begin
      needed[head_target[2:0]] = 1'b1;
    end
  end

  // A returning pulse counts in the cycle it arrives, which takes one cycle off the round trip
  // that the partition's event queue must cover.
  always_comb begin
    for (int partition = 0; partition < 8; partition++) begin
      available[partition] = credit_return[partition] || credits[partition] != 5'd0;
    end
  end

  assign head_pop = head_valid & ((available | ~needed) == 8'hff);

  always_ff @(posedge clk) begin
    for (int partition = 0; partition < 8; partition++) begin
      if (reset) begin
        credits[partition] <= '0;
      end else begin
        credits[partition] <= credits[partition] + {4'd0, credit_return[partition]} - {4'd0, head_pop & needed[partition]};
      end
    end
  end

endmodule
