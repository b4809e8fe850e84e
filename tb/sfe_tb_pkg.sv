package sfe_tb_pkg;

  // memory instances, each registered by its own path
  string memory_paths[$];

  // fault injection
  string fault_path = "";
  int fault_bit = 0;
  int fault_first_read = 0;
  int fault_last_read = 0;
  int fault_generation = 0;
  int fault_hits = 0;

endpackage
