source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set output $::env(ECO_DIR)
file mkdir $output
read_db $::env(ECO_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# extracted parasitics
# nets named after their instance lose their parasitics in a SPEF, the clock trunk's among them, which
# made the ECO read the clock 230 ps early at FF. They are renamed as in the extraction session.
source $::env(TOP_NET_NAMES)
puts "eco: [rename_instance_nets $block] nets renamed"
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $output/7_eco_source.spef
}

# timing on the extracted layout
# The constraints are read after the parasitics, since at_mean_arrival picks its reference register as
# they are read. Read before them, it picks it on wires without parasitics.
# scan_en stays free, as in the flow, so that repair sees the shift paths as well as the functional ones.
set ::clock_tree_built 1
source $::env(CTS_SDC)
set_propagated_clock [all_clocks]

# a partition's fast view holds one delay for each arc, and flat timing read its clock to drain_data 9 ps
# (3.5%) earlier at FF than the view with the 5% derate. The ECO times the partitions' arcs at 10% early, so
# that its hold repair covers the flat netlist too.
set_timing_derate -early -cell_delay 0.90 [get_cells partition*]

source [file join [file dirname [info script]] partition_margin.tcl]

proc report_eco_timing {label} {
  puts "eco $label"
  report_worst_slack -max -digits 4
  report_worst_slack -min -digits 4
  report_tns -digits 4
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

report_eco_timing before
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 4
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -digits 4

# cells as routed
remove_fillers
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
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "eco: [$bterm getName] buffered by [$buffer getName]"
}

# surplus hold buffers
# A hold buffer goes when every pin that it drives keeps the recovery slack without it, at both corners. The
# trial moves its loads to its input net, and moves them back where a pin falls short, which leaves the wires
# of both nets as routed. Where it goes, its input net drives those pins, so the route below rewires it.
proc move_loads {loads net} {
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

proc remove_hold_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads [lsearch -all -inline -not [$output getITerms] [$inst findITerm Y]]
  if {[llength [$output getBTerms]] || ![llength $loads]} {
    return ""
  }
  move_loads $loads $input
  foreach iterm $loads {
    set slack [get_property [sta::find_pin [$iterm getName]] slack_min]
    if {[string is double -strict $slack] && $slack < $::env(ECO_HOLD_RECOVERY)} {
      move_loads $loads $output
      return ""
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return [$input getName]
}

set recovered {}
if {[info exists ::env(ECO_HOLD_RECOVERY)]} {
  set candidates {}
  foreach inst [$block getInsts] {
    if {[regexp {^(hold\d+|eco_hold_\d+)$} [$inst getName]]} {
      lappend candidates [list [$inst getName] [get_property [sta::find_pin [$inst getName]/Y] slack_min]]
    }
  }
  set tried 0
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    set name [lindex $candidate 0]
    if {[get_property [sta::find_pin $name/Y] slack_min] < $::env(ECO_HOLD_RECOVERY)} {
      continue
    }
    incr tried
    set net [remove_hold_buffer [$block findInst $name]]
    if {$net ne ""} {
      lappend recovered $net
    }
  }
  puts "eco: [llength $recovered] of [llength $candidates] hold buffers removed, [expr {$tried - [llength $recovered]}] kept after a trial"

  # after some thousand edits the incremental worst slack kept a setup path of -1242 ps that a full search
  # did not find, so the design is timed again from scratch
  sta::delays_invalid
  report_eco_timing recovered
}

# a buffer at each hold endpoint under the margin, in up to three passes
set count 0
proc buffer_hold_endpoints {} {
  global count
  set hold_buffer $::env(ECO_HOLD_BUFFER)
  set hold_margin $::env(ECO_HOLD_MARGIN)
  set start $count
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
  return [expr {$count - $start}]
}

# hold endpoints before repair
# A later round buffers its hold endpoints while every net still has its extraction. repair_timing times a net
# that it tries and takes back on a wire load estimate, which hid a 6.7 ps hold miss from the third round.
if {[info exists ::env(ECO_ENDPOINTS_FIRST)] && $::env(ECO_ENDPOINTS_FIRST)} {
  puts "eco: [buffer_hold_endpoints] hold buffers inserted at endpoints before repair"
}

# slew, capacitance and fanout
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose

# setup and hold
# pin swaps and buffer removal would change cells that keep their master, which the reroute below would miss
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_buffer_removal -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -skip_pin_swap -skip_buffer_removal -skip_gate_cloning -verbose

# hold endpoints left by repair_timing
set inserted [buffer_hold_endpoints]
puts "eco: $inserted hold buffers inserted at endpoints"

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

# a new cell that abuts a routed one can take the access points of its pins (DRT-1231), so new and
# resized cells keep a site free on each side
set padded {}
foreach inst $changed {
  lappend padded [sta::find_instance [$inst getName]]
}
set_placement_padding -instances $padded -left 1 -right 1
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

# reroute the touched nets
set touched {}
foreach name [lsort -unique $recovered] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend touched $net
  }
}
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
source $::env(PRE_GLOBAL_ROUTE_TCL)
# a later round's nets can cross gcells that the routed wires already fill past the global router's reduced
# capacity (GRT-0116 in the third round), so the detailed router is left to settle them
global_route -end_incremental -allow_congestion -congestion_report_file $output/congestion.rpt

# placed and globally routed
# detailed routing runs in sessions of its own from this database, so that a stopped route can start again from it
write_db $output/7_eco_placed.odb
