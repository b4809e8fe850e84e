# clock wires are estimated on M5, where the tree is routed, in place of the platform's average
set_wire_rc -clock -layer M5

# the top's clock distribution
# clk enters on the spine's west edge. A trunk of BUFx24 repeaters carries it to the middle of the
# spine, where it splits into two branches. The register branch is a binary tree whose equal arms
# end in 16 taps, one every 52 um of spine, and the tree builder grows a local tree below each tap
# alone. The partition branch is a matched tree to the eight partition clock pins. Each branch starts
# with a delay chain that clock.tcl trims after the tree, so that the partitions' registers, at the
# insertion delay of their timing view, line up with the top's registers.

set ::clock_block [ord::get_db_block]
set ::clock_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set ::clock_spacing 70.0

set die [$::clock_block getDieArea]
set dbu [$::clock_block getDbUnitsPerMicron]
set spine_low [expr {[$die yMax]}]
set spine_high [expr {[$die yMin]}]
foreach row [$::clock_block getRows] {
  set spine_low [expr {min($spine_low, [[$row getBBox] yMin])}]
  set spine_high [expr {max($spine_high, [[$row getBBox] yMax])}]
}
set ::clock_low [expr {double($spine_low) / $dbu}]
set ::clock_high [expr {double($spine_high) / $dbu}]
set ::clock_middle [expr {($::clock_low + $::clock_high) / 2}]
set width [expr {double([$die dx]) / $dbu}]

# a node that would fall on the keep-out moves to the lane south of it
set ::clock_keepout {}
foreach obstruction [$::clock_block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M1"} {
    set ::clock_keepout [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
  }
}
if {![llength $::clock_keepout]} {
  error "clock: no keep-out obstruction on M1"
}

proc clock_node {name x y input} {
  lassign $::clock_keepout west south east north
  if {$x > $west - 3 && $x < $east + 3 && $y > $south - 3 && $y < $north + 3} {
    set y [expr {($::clock_low + $south) / 2}]
  }
  set inst [odb::dbInst_create $::clock_block $::clock_master $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::clock_block $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# repeaters at most 70 um apart, the last one at the far end
proc clock_line {name input x0 y0 x1 y1} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $::clock_spacing)))}]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / $count}]
    set net [clock_node ${name}_$index [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}] $net]
  }
  return $net
}

proc clock_chain {name input count x y} {
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set net [clock_node ${name}_$index $x $y $net]
  }
  return $net
}

# binary split of the span from low to high, returning each tap's net and span
proc clock_split {name input low high levels} {
  set centre [expr {($low + $high) / 2}]
  if {$levels == 0} {
    return [list [list $input $low $high]]
  }
  set taps {}
  foreach side {west east} child_low [list $low $centre] child_high [list $centre $high] {
    set child [expr {($child_low + $child_high) / 2}]
    set net [clock_line ${name}_$side $input $centre $::clock_middle $child $::clock_middle]
    lappend taps {*}[clock_split ${name}_$side $net $child_low $child_high [expr {$levels - 1}]]
  }
  return $taps
}

# trunk

set clock_port [$::clock_block findBTerm clk]
set clock_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set port_x [expr {double([$port_box xMax]) / $dbu}]
set port_y [expr {double([$port_box yMin] + [$port_box yMax]) / 2 / $dbu}]
set centre [expr {$width / 2}]

set partition_pins {}
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend partition_pins $iterm
  } else {
    lappend sinks $iterm
  }
}
foreach iterm [concat $partition_pins $sinks] {
  $iterm disconnect
}

set root [clock_node clock_root [expr {$port_x + 2}] $port_y $clock_net]
set trunk [clock_line clock_trunk $root [expr {$port_x + 2}] $port_y $centre $::clock_middle]

# register branch

set ::clock_register_chain [clock_chain clock_register_delay $trunk 2 $centre $::clock_middle]
set taps [clock_split clock_register $::clock_register_chain 0 $width 4]

# each tap drives its clock gates directly and its ungated registers through a buffer of their own,
# so that clock.tcl can delay either alone

set tap_nets {}
set ::clock_ungated {}
foreach tap $taps {
  lassign $tap net low high
  lappend tap_nets $net
  set centre_x [expr {($low + $high) / 2}]
  lappend ::clock_ungated [clock_node [$net getName]_registers $centre_x $::clock_middle $net]
}
foreach iterm $sinks {
  lassign [[$iterm getInst] getLocation] x y
  set x [expr {double($x) / $dbu}]
  set index [expr {min([llength $taps] - 1, int($x / ($width / [llength $taps])))}]
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    $iterm connect [lindex $tap_nets $index]
  } else {
    $iterm connect [lindex $::clock_ungated $index]
  }
}
foreach net $::clock_ungated {
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
  }
}
set ::clock_ungated {}
foreach net [$::clock_block getNets] {
  if {[string match clock_register_*_registers [$net getName]]} {
    lappend ::clock_ungated $net
  }
}

# partition branch
# the columns pair up west and east of the middle, and each pin gets a buffer of its own 2 um from it

set ::clock_partition_chain [clock_chain clock_partition_delay $trunk 2 $centre $::clock_middle]
set columns [dict create]
foreach iterm $partition_pins {
  set box [$iterm getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  dict lappend columns [format %.3f $x] [list $iterm $y]
}
set column_xs [lsort -real [dict keys $columns]]
if {[llength $column_xs] != 4} {
  error "clock: expected four partition columns, found [llength $column_xs]"
}
foreach pair {{0 1} {2 3}} side {west east} {
  lassign [lmap index $pair {lindex $column_xs $index}] first second
  set pair_x [expr {($first + $second) / 2}]
  set pair_net [clock_line clock_partition_$side $::clock_partition_chain $centre $::clock_middle $pair_x $::clock_middle]
  foreach column [list $first $second] name {a b} {
    set column_net [clock_line clock_partition_${side}_$name $pair_net $pair_x $::clock_middle $column $::clock_middle]
    foreach entry [dict get $columns $column] {
      lassign $entry iterm y
      set pin_y [expr {$y > $::clock_middle ? $y - 2 : $y + 2}]
      set instance [[$iterm getInst] getName]
      set net [clock_node clock_${instance} $column $pin_y $column_net]
      $iterm connect $net
    }
  }
}

# local trees
# only the ungated registers of each tap, the clock gates' outputs and tck get a tree, so the
# distribution above stays as built. The tree builder splits the list of nets at spaces and takes
# each name as it stands in the database.

set gated {}
foreach inst [$::clock_block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated [[$inst findITerm GCLK] getNet]
  }
}
set tck_net [[$::clock_block findBTerm tck] getNet]
set tree_nets {}
foreach net [concat $::clock_ungated $gated [list $tck_net]] {
  if {[llength [$net getITerms]] > 1} {
    lappend tree_nets [$net getName]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -balance_levels -clk_nets [join $tree_nets " "]]
puts "clock: [llength $sinks] sinks on [llength $tap_nets] taps, [llength $partition_pins] partition pins, [llength $gated] gated nets"
