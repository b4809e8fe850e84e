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

endpackage
