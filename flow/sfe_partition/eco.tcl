source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set output $::env(ECO_DIR)
file mkdir $output
read_db $::env(ECO_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# timing on the extracted layout
set ::clock_tree_built 1
source $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}

proc report_eco_timing {label} {
  puts "eco $label"
  report_worst_slack -max -digits 4
  report_worst_slack -min -digits 4
  report_tns -digits 4
  report_check_types -max_slew -max_capacitance -violators
}

report_eco_timing before
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 4
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -digits 4

# cells as routed
remove_fillers

# rail ends by the SRAM halos
source $::env(ECO_RAIL_ENDS)
extend_rail_ends $block
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# scan output buffers
# a scan_out pin is driven alone by a buffer, because a chain's last flop can also feed core logic on the pin's net
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
  if {![string match {scan_out\[*\]} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getMaster]
    }
  }
  if {$driver ne "" && [string match BUFx* [$driver getName]] && [llength [$net getITerms]] == 1} {
    continue
  }
  regexp {\[(\d+)\]} [$bterm getName] -> bit
  set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$bit]
  set port_net [odb::dbNet_create $block scan_out_port_$bit]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  set x [expr {max([$box xMin], [[$block getCoreArea] xMin])}]
  set y [expr {max([$box yMin], [[$block getCoreArea] yMin])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "eco: [$bterm getName] buffered by [$buffer getName]"
}

# setup repair
# pin swaps and buffer removal would change cells that keep their master, which the reroute below would miss
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_buffer_removal -skip_gate_cloning -verbose

# hold repair
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -skip_pin_swap -skip_buffer_removal -skip_gate_cloning -verbose

# hold endpoints left by repair_timing
set hold_buffer $::env(ECO_HOLD_BUFFER)
set hold_margin $::env(ECO_HOLD_MARGIN)
set count 0
for {set round 0} {$round < 3} {incr round} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin -group_path_count 100 -endpoint_path_count 1] {
    set endpoint [get_full_name [$path pin]]
    if {[llength [get_ports -quiet $endpoint]] == 0} {
      lappend endpoints $endpoint
    }
  }
  if {[llength $endpoints] == 0} {
    break
  }
  foreach endpoint [lsort -unique $endpoints] {
    insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins $endpoint] -buffer_name eco_hold_$count -net_name eco_hold_net_$count
    incr count
  }
}
puts "eco: $count hold buffers inserted at endpoints"

# legalize the changed cells alone
set changed {}
set statuses [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      dict set statuses $name PLACED
    }
  } else {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] cells added or resized"
foreach inst $changed {
  set master [$inst getMaster]
  if {[dict exists $masters [$inst getName]]} {
    puts "eco: resized [$inst getName] [dict get $masters [$inst getName]] to [$master getName]"
  } else {
    puts "eco: added [$inst getName] [$master getName]"
  }
}

# a new cell that abuts a routed one can take the access points of its pins (DRT-1231), so new and
# resized cells keep a site free on each side
set_placement_padding -instances [lmap inst $changed {sta::find_instance [$inst getName]}] -left 1 -right 1
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

# reroute the touched nets
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched $net
    }
  }
}

set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $touched] nets rerouted"
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -end_incremental -congestion_report_file $output/congestion.rpt

# placed and globally routed
# detailed routing runs in sessions of its own from this database, so that a stopped route can start again from it
write_db $output/7_eco_placed.odb
