package sfe_tb_pkg;

  // memory instances, each registered by its own path
  string memory_paths[$];

  // fault injection, one entry per faulted memory
  typedef struct {
    string path;
    int bit_index;
    int first_read;
    int last_read;
  } fault_entry;

  fault_entry faults[$];
  int fault_generation = 0;
  int fault_hits = 0;

  // fixed latencies
  // The bench cannot reach the partition's bus port, so each partition is watched at its SRAMs.
  // The bitmap read address comes straight from the port register, so an event reads the bitmap
  // SRAM on the second edge after it is on the port, and those two cycles are added to the cycles
  // from the read to the first bank write. An event counts as uncontended when its partition had
  // no bitmap access and no bank write in the 16 cycles before its read, which is longer than its
  // pipeline up to the window. A second bitmap access before the first bank write leaves that
  // write unattributed.
  localparam int IDLE_CYCLES = 16;
  localparam int PORT_TO_READ_CYCLES = 2;

  typedef struct {
    string path;
    longint last_access;
    longint read_edge;
    bit open;
  } partition_entry;

  typedef struct {
    int partition;
    bit bank;
    logic [127:0] last_data;
    longint last_edge;
  } memory_entry;

  // The bench counts each rising edge of clk before it raises clk, so every SRAM reads the count
  // of its own edge, in either time unit and on any netlist.
  longint clock_edges = 0;

  // SRAM accesses before the first reset has acted come from random register states
  bit measuring = 0;

  partition_entry partitions [$];
  memory_entry memories [$];

  int first_write_samples = 0;
  int first_write_longest = 0;
  int first_write_shortest = 0;
  int pick_gap_samples = 0;
  int pick_gap_shortest = 0;

  function automatic int find(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic bit contains(string text, string part);
    return find(text, part) >= 0;
  endfunction

  // the memories of one partition share the path in front of their own names
  function automatic int register_memory(string path);
    string owner;
    int partition;
    int name_at;
    memory_paths.push_back(path);
    name_at = find(path, "bitmap_sram");
    if (name_at < 0) begin
      name_at = find(path, "bank");
    end
    owner = (name_at < 0) ? path : path.substr(0, name_at - 1);
    partition = -1;
    foreach (partitions[p]) begin
      if (partitions[p].path == owner) begin
        partition = p;
      end
    end
    if (partition < 0) begin
      partitions.push_back('{owner, -1000000, 0, 1'b0});
      partition = partitions.size() - 1;
    end
    memories.push_back('{partition, contains(path, "bank"), '0, -1000000});
    return memories.size() - 1;
  endfunction

  function automatic void note_access(int memory, bit write, logic [127:0] data);
    int partition;
    int latency;
    longint now;
    if (!measuring) begin
      return;
    end
    now = clock_edges;
    partition = memories[memory].partition;

    // event at the bitmap SRAM
    if (!memories[memory].bank) begin
      partitions[partition].open = !write && now - partitions[partition].last_access >= IDLE_CYCLES;
      partitions[partition].read_edge = now;
      partitions[partition].last_access = now;
      return;
    end
    if (!write) begin
      return;
    end

    // March data is all zeros or all ones, and copies carry random payloads, so equal
    // payloads in consecutive writes to one bank are two copies of one event.
    if (data == memories[memory].last_data && data != '0 && data != '1) begin
      if (pick_gap_samples == 0 || now - memories[memory].last_edge < pick_gap_shortest) begin
        pick_gap_shortest = int'(now - memories[memory].last_edge);
      end
      pick_gap_samples++;
    end
    memories[memory].last_data = data;
    memories[memory].last_edge = now;

    // first bank write
    if (partitions[partition].open) begin
      latency = int'(now - partitions[partition].read_edge) + PORT_TO_READ_CYCLES;
      if (first_write_samples == 0 || latency > first_write_longest) begin
        first_write_longest = latency;
      end
      if (first_write_samples == 0 || latency < first_write_shortest) begin
        first_write_shortest = latency;
      end
      first_write_samples++;
      partitions[partition].open = 1'b0;
    end
    partitions[partition].last_access = now;
  endfunction

endpackage
