source [file join [file dirname [info script]] .. lib clock.tcl]

# port budgets against the built tree
set ::clock_tree_built 1
source $::env(CTS_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# delay chains
# the partition's slow view gives the insertion delay from its clock pin to its registers. Buffers go
# on the early branch's chain until the partitions' registers and the top's are within 12 ps, or until
# the early branch becomes the late one.

proc clock_view_insertion {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  if {![regexp {pin\("clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> value]} {
    error "clock: no max_clock_tree_path on clk in $path"
  }
  return $value
}

proc clock_mean {pins} {
  if {![llength $pins]} {
    error "clock: a group without registers"
  }
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc clock_lengthen {chain name} {
  set block [ord::get_db_block]
  set net [$block findNet $chain]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  lassign [$driver getLocation] x y
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  set inst [odb::dbInst_create $block [$driver getMaster] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  return $name
}

# register groups
# each clock gate and each tap's ungated registers form a group. Groups are delayed one buffer at a
# time at their root pin until each lies within 10 ps of the 90th percentile of the groups' means.

proc clock_group_pins {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|INV)} $master] && $pin eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[regexp {^(SDF|DFF)} $master] && $pin eq "CLK"} {
        lappend pins [get_pins [$inst getName]/CLK]
      }
    }
  }
  return $pins
}

proc clock_delay_pin {iterm name} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  $iterm disconnect
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $iterm connect $output
}

set groups {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend groups [list [$inst findITerm CLK] [clock_group_pins [[$inst findITerm GCLK] getNet]]]
  }
}
foreach net $::clock_ungated {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set root [[$iterm getInst] findITerm A]
    }
  }
  lappend groups [list $root [clock_group_pins $net]]
}

for {set pass 1} {$pass <= 8} {incr pass} {
  set means {}
  foreach group $groups {
    lappend means [clock_mean [lindex $group 1]]
  }
  set sorted [lsort -real $means]
  set target [lindex $sorted [expr {int(0.9 * ([llength $sorted] - 1))}]]
  puts [format "clock: pass %d, group means %.1f to %.1f ps, target %.1f ps" $pass [lindex $sorted 0] [lindex $sorted end] $target]
  set delayed 0
  foreach group $groups mean $means {
    if {$target - $mean > 10} {
      clock_delay_pin [lindex $group 0] clock_trim_${pass}_$delayed
      incr delayed
    }
  }
  if {!$delayed} {
    break
  }
  estimate_parasitics -placement
}

set insertion [clock_view_insertion $::env(PARTITION_VIEWS)/sfe_partition_slow.lib]
set registers [all_registers -clock clk -clock_pins]
set partition_pins [get_pins partition*/clk]
set register_chain [$::clock_register_chain getName]
set partition_chain [$::clock_partition_chain getName]
for {set step 1} {$step <= 16} {incr step} {
  set register_mean [clock_mean $registers]
  set partition_mean [expr {[clock_mean $partition_pins] + $insertion}]
  set difference [expr {$register_mean - $partition_mean}]
  puts [format "clock: registers %.1f ps, partition registers %.1f ps, difference %.1f ps" $register_mean $partition_mean $difference]
  if {$step == 1} {
    set direction [expr {$difference > 0}]
  }
  if {abs($difference) <= 12 || ($difference > 0) != $direction} {
    break
  }
  if {$difference > 0} {
    set partition_chain [clock_lengthen $partition_chain clock_partition_trim_$step]
  } else {
    set register_chain [clock_lengthen $register_chain clock_register_trim_$step]
  }
  estimate_parasitics -placement
}

# partition offset
# the drain paths out of the partitions need hold delay, while the paths into them keep hold slack
# behind the partitions' port registers. The partition branch is lengthened one buffer at a time
# while the worst path out's hold slack at FF stays below the worst path in's, and a buffer stays
# only where the paths in keep 20 ps of hold slack at FF and the paths out 60 ps of setup slack at
# SS. The 20 ps cover the 10 ps by which flat timing read the bus paths below the partition's fast
# view, and the estimated wires of this step.

# find_timing_paths from a partition's output pins crashed an STA session, so the pins' own slacks stand in
proc worst_slack_of {pins property} {
  set worst 1e9
  foreach pin $pins {
    set worst [expr {min($worst, [get_property $pin $property])}]
  }
  return $worst
}

proc partition_slacks {drain_pins bus_pins} {
  list [worst_slack_of $drain_pins slack_min] [worst_slack_of $bus_pins slack_min] [worst_slack_of $drain_pins slack_max]
}

# functional pins alone, since the few scan paths across the partition edge take their own buffers
set drain_pins {}
set bus_pins {}
foreach pin [get_pins partition*/*] {
  set name [get_property $pin lib_pin_name]
  if {[regexp {^(clk|test_mode|scan_en|scan_in|scan_out)} $name]} {
    continue
  }
  if {[get_property $pin direction] eq "output"} {
    lappend drain_pins $pin
  } else {
    lappend bus_pins $pin
  }
}
set slacks [partition_slacks $drain_pins $bus_pins]
for {set step 1} {$step <= 8} {incr step} {
  puts [format "clock: worst hold slack %.1f ps on paths out of the partitions and %.1f ps on paths in, worst setup slack %.1f ps on paths out" {*}$slacks]
  if {[lindex $slacks 0] >= [lindex $slacks 1]} {
    break
  }
  set partition_chain [clock_lengthen $partition_chain clock_partition_offset_$step]
  estimate_parasitics -placement
  set trial [partition_slacks $drain_pins $bus_pins]
  lassign $trial drain_hold bus_hold drain_setup
  if {$drain_hold > $bus_hold || $bus_hold < 20 || $drain_setup < 60} {
    set partition_chain [[bypass_clock_buffer [[ord::get_db_block] findInst $partition_chain]] getName]
    estimate_parasitics -placement
    break
  }
  set slacks $trial
}
puts [format "clock: partition registers %.1f ps after the top's registers" \
  [expr {[clock_mean $partition_pins] + $insertion - [clock_mean $registers]}]]

# port budgets against the changed tree
source $::env(CTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# taps
# spread of the registers below each 52 um tap, as built

set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set groups [dict create]
foreach pin $registers {
  set inst [sta::sta_to_db_inst [$pin instance]]
  lassign [$inst getLocation] x y
  set index [expr {min(15, int([ord::dbu_to_microns $x] / ($width / 16)))}]
  dict lappend groups $index [get_property $pin arrival_max_rise]
}
foreach index [lsort -integer [dict keys $groups]] {
  set values [dict get $groups $index]
  puts [format "clock: tap %2d, %5d registers, %.1f to %.1f ps" $index [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

repair_timing_helper
detailed_placement
check_placement -verbose

# partition clock pins against the registers
report_clock_skew
foreach index {0 1 2 3 4 5 6 7} {
  report_checks -path_delay min -through [get_pins partition$index/clk] -format summary -group_path_count 1
}
