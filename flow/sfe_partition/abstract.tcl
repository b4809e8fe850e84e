source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage $::env(ABSTRACT_SOURCE)
set corner $::env(CORNERS)
set folder [expr {[info exists ::env(ABSTRACT_DIR)] ? $::env(ABSTRACT_DIR) : $::env(RESULTS_DIR)}]
read_db $folder/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# write_timing_model counts the clock port's driving cell into every arc, so the views are timed without it
set ::env(SDC_VIEW) 1
set ::clock_tree_built 1
source $::env(PARTITION_SDC)
if {[file exists $folder/$stage.spef]} {
  read_spef $folder/$stage.spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# each source writes into its own views folder, since make -j2 can run two abstracts at once
set views $::env(ABSTRACT_VIEWS)
file mkdir $views
set name [dict get {slow slow typ typical fast fast} $corner]
write_timing_model -scene $corner $views/$::env(DESIGN_NAME)_$name.lib
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
