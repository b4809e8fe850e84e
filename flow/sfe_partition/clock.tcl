source [file join [file dirname [info script]] .. lib clock.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]

set ::clock_tree_built 1
source $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# sram clocks
# each SRAM takes its clock from the register tree's root through a buffer of its own, about 30 ps
# ahead of the registers at FF, so that its 50 ps hold time needs no buffers at its inputs
attach_macro_clocks_from clk clk_regs

# gated and ungated registers
trim_register_tree clk

# port budgets against the changed tree
source $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# scan order along the tree
scan_restitch_by_clock 4 {scan_in[%d]} {scan_out[%d]} 10.0
estimate_parasitics -placement

# scan shift paths between leaves still need hold buffers, past the stock limit of 20%
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
