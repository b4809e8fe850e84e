module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS = 128;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;
  parameter corrupt_mem_on_X_p = 1;

  output reg [BITS-1:0] rd_out;
  input [ADDR_WIDTH-1:0] addr_in;
  input we_in;
  input [BITS-1:0] wd_in;
  input clk;
  input ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  string path;
  int generation;
  int reads;
  int memory;

  // random contents, since the macro has no reset state
  initial begin
    path = $sformatf("%m");
    memory = sfe_tb_pkg::register_memory(path);
    generation = -1;
    reads = 0;
    for (int i = 0; i < WORD_DEPTH; i++) begin
      mem[i] = {$urandom, $urandom, $urandom, $urandom};
    end
  end

  function automatic logic [BITS-1:0] faulted(input logic [BITS-1:0] word);
    logic [BITS-1:0] result;
    result = word;
    if (generation != sfe_tb_pkg::fault_generation) begin
      generation = sfe_tb_pkg::fault_generation;
      reads = 0;
    end
    reads++;
    foreach (sfe_tb_pkg::faults[i]) begin
      if (sfe_tb_pkg::faults[i].path == path && reads >= sfe_tb_pkg::faults[i].first_read && reads <= sfe_tb_pkg::faults[i].last_read) begin
        result[sfe_tb_pkg::faults[i].bit_index] = !word[sfe_tb_pkg::faults[i].bit_index];
        sfe_tb_pkg::fault_hits++;
      end
    end
    return result;
  endfunction

  // a write replaces the word, where the kit's model ORs it in
  always @(posedge clk) begin
    if (ce_in) begin
      if (corrupt_mem_on_X_p && ((^we_in === 1'bx) || (^addr_in === 1'bx))) begin
        for (int j = 0; j < WORD_DEPTH; j++) begin
          mem[j] <= 'x;
        end
        rd_out <= 'x;
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out <= mem[addr_in];
        sfe_tb_pkg::note_access(memory, 1'b1, wd_in);
      end else begin
        rd_out <= faulted(mem[addr_in]);
        sfe_tb_pkg::note_access(memory, 1'b0, wd_in);
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
