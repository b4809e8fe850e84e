set project [file normalize [file join [file dirname [info script]] .. ..]]
source $::env(SCRIPTS_DIR)/load.tcl
source [file join $project flow lib measure.tcl]

set stage $::env(REPORT_STAGE)
set mode [expr {[info exists ::env(REPORT_MODE)] ? $::env(REPORT_MODE) : "func"}]
load_design $stage.odb $stage.sdc
set output [file join $::env(REPORTS_DIR) partition $stage $mode]
file mkdir $output

# the mode's own constraints, with scan held as sign-off holds it
unset -nocomplain ::env(SDC_SCAN_FREE)
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
source $project/constraints/sfe_partition_$mode.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
}
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$stage.spef
  }
} else {
  estimate_parasitics -placement
}

report_design_area
report_cell_counts
report_worst_slack -max
report_tns
report_worst_slack -min
if {$::clock_tree_built} {
  report_clock_latency -scene slow
  report_clock_latency -scene fast
}
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -format full_clock_expanded > [file join $output worst_setup_slow.txt]
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded > [file join $output worst_hold_fast.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $output electrical.txt]
check_setup -verbose > [file join $output check_setup.txt]
