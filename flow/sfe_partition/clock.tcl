source [file join [file dirname [info script]] .. lib clock.tcl]

attach_macro_clocks clk

# port budgets against the built tree
set ::clock_tree_built 1
source $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
# scan shift paths between neighbouring flops need a hold buffer each, past the stock limit of 20%
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
