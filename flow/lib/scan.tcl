proc scan_swap_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx[123]_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }

  foreach inst $flops {
    regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size flavor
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
  }
  puts "scan: [llength $flops] flip-flops swapped for scan flip-flops"
  return [llength $flops]
}

proc port_net {port} {
  set block [ord::get_db_block]
  set term [$block findBTerm $port]
  set net [$term getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block $port]
    $term connect $net
  }
  return $net
}

# the clock tree's dummy loads drive nothing on purpose
proc clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return [string match clkload* [$inst getName]]
}

proc remove_unloaded_drivers {} {
  set block [ord::get_db_block]
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]] || [clock_cell $inst]} {
        continue
      }
      set loaded 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
          if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
            set loaded 1
          }
        }
      }
      if {!$loaded} {
        odb::dbInst_destroy $inst
        set removed 1
      }
    }
  }
}

# orders the scan flops in vertical strips, up one strip and down the next, and cuts the
# order into equal chains, so each chain covers its own part of the block from west to east
proc scan_stitch_chains {chain_count input_pattern output_pattern strip_width} {
  set block [ord::get_db_block]
  set core_left [[$block getCoreArea] xMin]
  set strip [ord::microns_to_dbu $strip_width]
  set keyed {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set column [expr {($x - $core_left) / $strip}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $height $x [$inst getName] $inst]
  }
  set flops [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]]
  set total [llength $flops]
  if {$total < $chain_count} {
    error "scan: only $total scan flip-flops"
  }

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set previous [port_net [format $input_pattern $chain]]
    foreach entry [lrange $flops $first $last] {
      set inst [lindex $entry 4]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set output [$block findBTerm [format $output_pattern $chain]]
    $output disconnect
    $output connect $previous
    puts "scan: chain $chain has [expr {$last - $first + 1}] flip-flops"
  }
  remove_unloaded_drivers
}

# orders the scan flops again once the clock tree is built, so that a shift hop joins flops of one
# leaf wherever it can. The leaves follow the strips of the placement order by their centres, and
# within a leaf the flops run from the latest clock arrival to the earliest, so that a hop inside
# a leaf never captures later than it launches.
proc scan_restitch_by_clock {chain_count input_pattern output_pattern strip_width} {
  set block [ord::get_db_block]
  set core_left [[$block getCoreArea] xMin]
  set strip [ord::microns_to_dbu $strip_width]

  # flops by leaf
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set leaf [[[$inst findITerm CLK] getNet] getName]
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    lassign [$inst getLocation] x y
    dict lappend leaves $leaf [list $arrival $x $y $inst]
  }

  # leaves in strips, up one strip and down the next
  set keyed {}
  dict for {leaf flops} $leaves {
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
      set sum_x [expr {$sum_x + [lindex $flop 1]}]
      set sum_y [expr {$sum_y + [lindex $flop 2]}]
    }
    set x [expr {$sum_x / [llength $flops]}]
    set y [expr {$sum_y / [llength $flops]}]
    set column [expr {($x - $core_left) / $strip}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $height $x $leaf]
  }
  set order [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]]

  set flops {}
  foreach entry $order {
    foreach flop [lsort -real -decreasing -index 0 [dict get $leaves [lindex $entry 3]]] {
      lappend flops [lindex $flop 3]
    }
  }
  set total [llength $flops]
  if {$total < $chain_count} {
    error "scan: only $total scan flip-flops"
  }

  foreach inst $flops {
    [$inst findITerm SI] disconnect
  }
  set crossings 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set previous [port_net [format $input_pattern $chain]]
    set previous_leaf ""
    foreach inst [lrange $flops $first $last] {
      [$inst findITerm SI] connect $previous
      set leaf [[$inst findITerm CLK] getNet]
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
        incr crossings
      }
      set previous_leaf $leaf
      set previous [[$inst findITerm QN] getNet]
    }
    set output [$block findBTerm [format $output_pattern $chain]]
    $output disconnect
    $output connect $previous
    puts "scan: chain $chain has [expr {$last - $first + 1}] flip-flops"
  }
  puts "scan: [dict size $leaves] clock leaves, $crossings hops between leaves"
  remove_unloaded_drivers
}
