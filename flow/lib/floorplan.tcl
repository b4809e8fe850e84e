proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc place_sram {pattern x y orientation} {
  set inst [find_macro $pattern]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  return $inst
}

proc macro_box {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# spreads ports evenly on layer tracks along one edge, in the order given
proc place_edge_pins {ports layer edge start end} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set die [$block getDieArea]
  if {$edge eq "bottom" || $edge eq "top"} {
    set tracks [$grid getGridX]
    set width [ord::dbu_to_microns [$tech_layer getWidth]]
    set size [list $width [expr {4 * $width}]]
    set y [expr {$edge eq "bottom" ? 0 : [ord::dbu_to_microns [$die yMax]]}]
  } else {
    error "edge $edge is not supported"
  }
  set count [llength $ports]
  set step [expr {$count > 1 ? ($end - $start) / ($count - 1) : 0.0}]
  set used {}
  set i 0
  foreach port $ports {
    set target [ord::microns_to_dbu [expr {$start + $i * $step}]]
    set best ""
    foreach track $tracks {
      if {$track in $used} {
        continue
      }
      if {$best eq "" || abs($track - $target) < abs($best - $target)} {
        set best $track
      }
    }
    lappend used $best
    place_pin -pin_name $port -layer $layer -location [list [ord::dbu_to_microns $best] $y] \
      -pin_size $size -force_to_die_boundary
    incr i
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}
