# usage: openroad -exit scripts/check_top_floorplan.tcl -db build/sfe/flow/results/asap7/sfe/base/3_place.odb
# TOP_CHECK_CASE names a script that alters the database before the checks, to show that they fail.

set root [file normalize [file join [file dirname [info script]] ..]]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc check {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc um {value} {
  global dbu
  format %.3f [expr {double($value) / $dbu}]
}

# true when a wire or via has metal on one of the layers
proc on_layers {shape layers} {
  if {![$shape isVia]} {
    return [expr {[[$shape getTechLayer] getName] in $layers}]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL" && [catch {$shape getBlockVia} via]} {
    set via [$shape getVia]
  }
  return [expr {[[$via getBottomLayer] getName] in $layers}]
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}

if {[info exists ::env(TOP_CHECK_CASE)]} {
  puts "altering the database with $::env(TOP_CHECK_CASE)"
  source $::env(TOP_CHECK_CASE)
}

set die [$block getDieArea]

# outline

set aspect [expr {double([$die dx]) / [$die dy]}]
check outline_aspect [expr {$aspect > 2.7 && $aspect < 3.3}] "[format %.2f $aspect]:1 against about 3:1"

# partitions

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sfe_partition"} {
    dict set partitions [$inst getName] $inst
  }
}
check partition_count [expr {[dict size $partitions] == 8}] "[dict size $partitions] instances of sfe_partition"

set height 0
for {set index 0} {$index < 8} {incr index} {
  if {![dict exists $partitions partition$index]} {
    check partition$index 0 "missing"
    continue
  }
  set inst [dict get $partitions partition$index]
  set box [$inst getBBox]
  set height [$box getDY]
  if {$index % 2 == 0} {
    set ok [expr {[$inst getOrient] eq "R0" && [$box yMax] == [$die yMax]}]
    set want "R0 against the north edge"
  } else {
    set ok [expr {[$inst getOrient] eq "MX" && [$box yMin] == [$die yMin]}]
    set want "MX against the south edge"
  }
  check partition${index}_place $ok "[$inst getOrient] at [um [$box xMin]] [um [$box yMin]], wanted $want"
  if {$index >= 2 && [dict exists $partitions partition[expr {$index - 2}]]} {
    set west [[dict get $partitions partition[expr {$index - 2}]] getBBox]
    set channel [expr {[$box xMin] - [$west xMax]}]
    check channel_[expr {$index - 2}]_$index [expr {$channel >= 0 && $channel <= 12 * $dbu}] \
      "[um $channel] um between columns, at most 12"
  }
}

set spine_low [expr {[$die yMin] + $height}]
set spine_high [expr {[$die yMax] - $height}]

# keep-out
# it must be a 35 um square in the spine, centred a third of the way from the west edge, obstructed on
# M1 to M7, blocked for placement, and free of rows, cells, and wires and vias on M1 to M7.

set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict lappend keepout [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set layers {M1 M2 M3 M4 M5 M6 M7}
set missing {}
foreach name $layers {
  if {![dict exists $keepout $name]} {
    lappend missing $name
  }
}
check keepout_obstructions [expr {![llength $missing]}] "no obstruction on $missing"

if {[dict exists $keepout M1]} {
  lassign [lindex [dict get $keepout M1] 0] x0 y0 x1 y1
  set centre_x [expr {($x0 + $x1) / 2.0}]
  set centre_y [expr {($y0 + $y1) / 2.0}]
  check keepout_size [expr {abs($x1 - $x0 - 35 * $dbu) <= $dbu / 2 && abs($y1 - $y0 - 35 * $dbu) <= $dbu / 2}] \
    "[um [expr {$x1 - $x0}]] x [um [expr {$y1 - $y0}]] um"
  check keepout_position [expr {abs($centre_x - [$die xMin] - [$die dx] / 3.0) <= $dbu && $y0 >= $spine_low && $y1 <= $spine_high}] \
    "centre at [um $centre_x] [um $centre_y]"

  set blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
      set blocked 1
    }
  }
  check keepout_blockage $blocked "no hard placement blockage covers it"

  set inside {}
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $x0 $y0 $x1 $y1]} {
      lappend inside "row [$row getName]"
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
      lappend inside [$inst getName]
    }
  }
  check keepout_cells [expr {![llength $inside]}] "[llength $inside] rows or cells inside, first [lrange $inside 0 2]"

  set wires {}
  foreach net [$block getNets] {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[on_layers $box $layers] && [overlaps $box $x0 $y0 $x1 $y1]} {
          lappend wires [$net getName]
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach shape [$wire getShapes] {
        if {[on_layers $shape $layers] && [overlaps $shape $x0 $y0 $x1 $y1]} {
          lappend wires [$net getName]
        }
      }
    }
  }
  check keepout_wires [expr {![llength $wires]}] "[llength $wires] shapes on M1 to M7 inside, first on [lrange $wires 0 2]"
}

# bumps
# bumps alternate between VDD and VSS at a 50 um pitch, and no pad of 16 um comes within 25 um of the keep-out.

set bump_file [expr {[info exists ::env(TOP_BUMPS)] ? $::env(TOP_BUMPS) : [file join $root flow sfe bumps.csv]}]
set bumps {}
set channel [open $bump_file r]
foreach line [split [read $channel] \n] {
  if {[regexp {^(VDD|VSS),([-0-9.]+),([-0-9.]+)$} $line -> net x y]} {
    lappend bumps [list $net [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  }
}
close $channel
check bump_count [expr {[llength $bumps] > 0}] "no bumps in $bump_file"

set near {}
set pad [expr {16 * $dbu}]
if {[dict exists $keepout M1]} {
  foreach bump $bumps {
    lassign $bump net x y
    set gap_x [expr {max($x0 - ($x + $pad / 2), ($x - $pad / 2) - $x1, 0)}]
    set gap_y [expr {max($y0 - ($y + $pad / 2), ($y - $pad / 2) - $y1, 0)}]
    if {hypot($gap_x, $gap_y) < 25 * $dbu} {
      lappend near "$net at [um $x] [um $y]"
    }
  }
}
check bump_clearance [expr {![llength $near]}] "[llength $near] bumps within 25 um of the keep-out, first [lindex $near 0]"

set wrong {}
lassign [lindex $bumps 0] first_net first_x first_y
foreach bump $bumps {
  lassign $bump net x y
  set steps_x [expr {($x - $first_x) / (50.0 * $dbu)}]
  set steps_y [expr {($y - $first_y) / (50.0 * $dbu)}]
  set parity [expr {(round($steps_x) + round($steps_y)) % 2}]
  set expected [expr {$parity == 0 ? $first_net : ($first_net eq "VDD" ? "VSS" : "VDD")}]
  if {abs($steps_x - round($steps_x)) > 1e-6 || abs($steps_y - round($steps_y)) > 1e-6 || $net ne $expected} {
    lappend wrong "$net at [um $x] [um $y]"
  }
}
check bump_lattice [expr {![llength $wrong]}] "[llength $wrong] bumps off the alternating 50 um lattice, first [lindex $wrong 0]"

# pins
# ingress, clock, reset, TAP and scan inputs enter on the west end of the spine, and egress and scan outputs
# leave on its east end. Every pin is on M7 or below.

set misplaced {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set east [regexp {^(m_axis|scan_out)} $name]
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {$east ? [$die xMax] : [$die xMin]}]
      set on_edge [expr {$east ? [$box xMax] == $x : [$box xMin] == $x}]
      set layer [[$box getTechLayer] getRoutingLevel]
      if {!$on_edge || [$box yMin] < $spine_low || [$box yMax] > $spine_high || $layer > 7} {
        lappend misplaced "$name on [[$box getTechLayer] getName] at [um [$box xMin]] [um [$box yMin]]"
      }
    }
  }
}
check pin_sides [expr {![llength $misplaced]}] "[llength $misplaced] pins off their spine edge, first [lindex $misplaced 0]"

# standard cells in the spine

set outside {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] < $spine_low || [$box yMax] > $spine_high} {
    lappend outside [$inst getName]
  }
}
check spine_cells [expr {![llength $outside]}] "[llength $outside] cells outside the spine, first [lrange $outside 0 2]"

# data flow
# the egress skid stages stand against the east edge and ingress against the west edge, within
# their fences' widths and the legalizer's reach.

proc cells_far_from {patterns edge limit} {
  global block dbu
  set die [$block getDieArea]
  set far {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {![string match $pattern $name]} {
        continue
      }
      set box [$inst getBBox]
      set distance [expr {$edge eq "east" ? [$die xMax] - [$box xMin] : [$box xMax] - [$die xMin]}]
      if {$distance > $limit * $dbu} {
        lappend far "$name at [um [$box xMin]]"
      }
      break
    }
  }
  return $far
}

set far [cells_far_from {egress?.out_* egress?.extra_*} east 25]
check skid_east [expr {![llength $far]}] "[llength $far] skid cells more than 25 um from the east edge, first [lindex $far 0]"
set far [cells_far_from {ingress.*} west 20]
check ingress_west [expr {![llength $far]}] "[llength $far] ingress cells more than 20 um from the west edge, first [lindex $far 0]"

# routing layers
# signals route on M1 to M7, and M8 and M9 carry power alone.

set config [open [file join $root flow sfe config.mk] r]
set settings [read $config]
close $config
check routing_setting [regexp -line {^export MAX_ROUTING_LAYER = M7$} $settings] "MAX_ROUTING_LAYER is not M7 in flow/sfe/config.mk"

set high_signals {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} {
      lappend high_signals [$net getName]
      break
    }
  }
}
check signal_layers [expr {![llength $high_signals]}] "[llength $high_signals] signal nets above M7, first [lrange $high_signals 0 2]"

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
