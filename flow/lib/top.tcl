# spread ports evenly along the west or east die edge between two heights in um, alternating
# between horizontal layers, each pin on a track of its layer
proc place_edge_pins {ports edge low high layers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set x [expr {($edge eq "west" ? [$die xMin] : [$die xMax]) / double($dbu)}]
  set step [expr {($high - $low) / double([llength $ports])}]
  set index 0
  foreach port $ports {
    set layer [[ord::get_db_tech] findLayer [lindex $layers [expr {$index % [llength $layers]}]]]
    lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count pitch
    set y [expr {($low + ($index + 0.5) * $step) * $dbu}]
    set y [expr {($origin + round(($y - $origin) / $pitch) * $pitch) / double($dbu)}]
    set width [expr {[$layer getWidth] / double($dbu)}]
    place_pin -pin_name $port -layer [$layer getName] -location [list $x $y] \
      -pin_size [list 0.2 $width] -force_to_die_boundary
    incr index
  }
}

# swap the DFFHQN flip-flops of one clock for scan flip-flops, leaving those of other clocks alone
proc scan_swap_clock_flops {enable_port clock} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set count 0
  set flops [lmap cell [all_registers -clock $clock -cells] {sta::sta_to_db_inst $cell}]
  foreach inst $flops {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size flavor]} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavor] $name]
    foreach {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    incr count
  }
  puts "scan: $count flip-flops on $clock swapped for scan flip-flops"
}
