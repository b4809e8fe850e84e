# the tree builder puts macros on a tree of their own, so their clock pins leave the clock net
# before the tree and join it again afterwards
proc detach_macro_clocks {pin_name} {
  set ::detached_clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    lappend ::detached_clocks [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
  puts "clock: [llength $::detached_clocks] macro clock pins detached"
}

proc mean_register_arrival {{property arrival_max_rise}} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set total [expr {$total + [get_property $pin $property]}]
    incr count
  }
  return [expr {$total / $count}]
}

# gives each detached macro clock pin a buffer of its own beside it, hung on the root net of the
# register tree, so that the macro is clocked ahead of the registers. The long wire loads the root,
# which delays every register alike.
proc attach_macro_clocks_from {pin_name net_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
  set root [$block findNet $net_name]
  if {$root eq "NULL"} {
    error "clock: no net $net_name"
  }
  set names {}
  foreach entry $::detached_clocks {
    set name [lindex $entry 0]
    set iterm [[$block findInst $name] findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    # the net takes a name of its own, since a net named after its driver loses its parasitics in a SPEF
    # and stops Yosys reading the netlist
    set buffer_name clock_[string map {. _} $name]
    set buffer [odb::dbInst_create $block $master $buffer_name]
    $buffer setLocation [expr {int($x) - [$master getWidth]}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${buffer_name}_clk]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    [$buffer findITerm A] connect $root
    $iterm connect $output
    lappend names $name
  }
  estimate_parasitics -placement
  set early_mean [mean_register_arrival arrival_min_rise]
  set late_mean [mean_register_arrival arrival_max_rise]
  foreach name $names {
    set pin [get_pins $name/$pin_name]
    puts [format "clock: %s/%s on %s, %.1f ps before the registers' mean early at FF and %.1f ps late at SS" \
      $name $pin_name $net_name [expr {$early_mean - [get_property $pin arrival_min_rise]}] \
      [expr {$late_mean - [get_property $pin arrival_max_rise]}]]
  }
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "clock: [$net getName] has no driver"
}

# moves a buffer's loads to its input net and removes it, returning that net
proc bypass_clock_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  foreach iterm $loads {
    $iterm connect $input
  }
  return $input
}

# the tree builder balances the register tree against the clock gates' trees with delay buffers at
# its root, which left the ungated registers about 21 ps after the gated ones at both corners. Delay
# buffers are taken out one at a time while that gap exceeds half a buffer at the fast corner.
proc trim_register_tree {root_name} {
  set block [ord::get_db_block]
  set root [$block findNet $root_name]
  while 1 {
    set gaps [register_tree_gap]
    puts [format "clock: ungated registers %.1f ps after gated ones at the fast corner, %.1f ps at the slow" {*}$gaps]
    set chain ""
    foreach iterm [$root getITerms] {
      if {[string match delaybuf_* [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "A"} {
        set chain [$iterm getInst]
      }
    }
    if {$chain eq "" || [lindex $gaps 0] < 9} {
      break
    }
    bypass_clock_buffer $chain
    estimate_parasitics -placement
  }
}

# mean arrival of ungated registers less that of gated ones, early at the fast corner and late at the slow
proc register_tree_gap {} {
  set sums {gated {0 0 0} ungated {0 0 0}}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set driver [clock_driver [[$inst findITerm CLK] getNet]]
    set kind [expr {[is_gated $driver] ? "gated" : "ungated"}]
    lassign [dict get $sums $kind] count early late
    dict set sums $kind [list [incr count] [expr {$early + [get_property $pin arrival_min_rise]}] \
      [expr {$late + [get_property $pin arrival_max_rise]}]]
  }
  lassign [dict get $sums gated] gated_count gated_early gated_late
  lassign [dict get $sums ungated] ungated_count ungated_early ungated_late
  list [expr {$ungated_early / $ungated_count - $gated_early / $gated_count}] \
    [expr {$ungated_late / $ungated_count - $gated_late / $gated_count}]
}

# whether a clock gate lies between a tree buffer and the root
proc is_gated {inst} {
  while {$inst ne ""} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set next ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set next [$iterm getInst]
      }
    }
    set inst $next
  }
  return 0
}
