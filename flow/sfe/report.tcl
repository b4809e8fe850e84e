set project [file normalize [file join [file dirname [info script]] .. ..]]
source $::env(SCRIPTS_DIR)/load.tcl
source [file join $project flow lib measure.tcl]

set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
set output [file join $::env(REPORTS_DIR) top_$stage]
file mkdir $output

# functional mode with scan held off, as sign-off reads it
unset -nocomplain ::env(SDC_SCAN_FREE)
read_sdc $project/constraints/sfe_func.sdc
estimate_parasitics -placement

# size

report_design_area
report_cell_counts
set rows 0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set rows [expr {$rows + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
puts [format "spine rows %.1f um2, utilization of the spine %.1f%%" $rows [expr {100.0 * [dict get [cell_counts] area] / $rows}]]

# timing

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -format full_clock_expanded > [file join $output worst_setup_slow.txt]
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded > [file join $output worst_hold_fast.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $output electrical.txt]
check_setup -verbose > [file join $output check_setup.txt]
