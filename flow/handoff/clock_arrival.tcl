source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(HANDOFF_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(HANDOFF_SPEF)

# the same constraints as the timing views, so that the mean arrival is the one their arcs count from
set ::env(SDC_VIEW) 1
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set channel [open $::env(HANDOFF_ARRIVAL) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $channel "$name [mean_clock_arrival $name]"
}
close $channel
