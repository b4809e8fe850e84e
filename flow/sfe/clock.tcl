# port budgets against the built tree
set ::clock_tree_built 1
source $::env(CTS_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

# partition clock pins against the registers
report_clock_skew
foreach index {0 1 2 3 4 5 6 7} {
  report_checks -path_delay min -through [get_pins partition$index/clk] -format summary -group_path_count 1
}
