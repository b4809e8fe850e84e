source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set output $::env(ECO_DIR)
read_db $output/7_eco_placed.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# nets cleared after a stopped route
# a pin that a new cell leaves without an access point stops the router (DRT-1231), also on a net that the ECO
# did not touch. Such a net loses its wires and gets new guides, and the route starts again from the placed database.
set cleared_file $output/cleared_nets.txt
set cleared {}
if {[file exists $cleared_file]} {
  set channel [open $cleared_file r]
  set cleared [split [string trim [read $channel]] \n]
  close $channel
}

# nets known to stop this level's route
# a level's earlier release run found these pins without access point, and the route of the same database
# stops on them again, so their nets are cleared ahead of each round rather than after a lost session
set known_file [file join [file dirname [file normalize [info script]]] .. $::env(DESIGN_NAME) eco_cleared_nets.txt]
if {[file exists $known_file]} {
  set channel [open $known_file r]
  foreach name [split [string trim [read $channel]] \n] {
    if {$name eq "" || $name in $cleared} {
      continue
    }
    if {[$block findNet $name] eq "NULL"} {
      puts "eco route: known net $name is not in this database"
      continue
    }
    lappend cleared $name
  }
  close $channel
}
if {[llength $cleared]} {
  source $::env(PLATFORM_DIR)/fastroute.tcl
  source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
  global_route -start_incremental
  foreach name $cleared {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco route: no net $name in the database"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $output/congestion_cleared.rpt
  puts "eco route: [llength $cleared] nets cleared after earlier stops"
}

set route_args {}
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set route_log $output/7_eco_route_[expr {[llength $cleared] ? "retry" : "first"}].log
if {[catch {tee -file $route_log [list detailed_route -output_drc $output/7_eco_drc.rpt -output_maze $output/maze.log -verbose 1 {*}$route_args]} message]} {
  set channel [open $route_log r]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
  close $channel
  if {$message ne "DRT-1231" || ![llength $pins]} {
    error "eco route: detailed_route stopped with $message"
  }
  set channel [open $cleared_file a]
  foreach {match pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $pin]]
    }
    if {$iterm eq "NULL"} {
      error "eco route: no pin $pin in the database"
    }
    puts $channel [[$iterm getNet] getName]
    puts "eco route: [[$iterm getNet] getName] to be cleared for $pin"
  }
  close $channel
  error "eco route: detailed_route stopped with DRT-1231, the next attempt clears the nets in $cleared_file"
}
if {![design_is_routed]} {
  error "ECO left unrouted nets"
}
check_antennas -report_file $output/7_eco_antennas.rpt

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set violations [drt::detailed_route_num_drvs]
puts "eco: $violations violations after detailed_route"
if {$violations > 0} {
  error "ECO routing has $violations violations, see $output/7_eco_drc.rpt"
}

# database and netlist
# they are written before extraction, which drops the router's min-area patches from the wires
write_db $output/7_eco.odb
write_def $output/7_eco.def
write_verilog $output/7_eco.v -remove_cells [find_physical_only_masters]

# timing on the new extraction
# the constraints follow the parasitics, so that at_mean_arrival picks its reference register on them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $output/7_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $output/7_eco.spef
}
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
puts "eco after"
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_tns -digits 4
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -digits 4
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -digits 4
