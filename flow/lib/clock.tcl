# the tree builder puts macros on a tree of their own, clocked well ahead of the registers,
# so their clock pins leave the clock net before the tree and join its nearest leaf afterwards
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

# leaf nets that reach registers from the root through buffers and inverters alone, never a clock gate
proc ungated_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[regexp {^(SDF|DFF)} $master] && $pin eq "CLK"} {
        set leaf 1
      }
    }
    if {$leaf && $net ne $root} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc attach_macro_clocks {pin_name} {
  set block [ord::get_db_block]
  foreach entry $::detached_clocks {
    lassign $entry name root
    set inst [$block findInst $name]
    set iterm [$inst findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set root_net [$block findNet $root]
    if {$root_net eq "NULL"} {
      error "clock: no net $root for $name"
    }
    foreach net [ungated_leaves $root_net] {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] || [[$driver getMTerm] getName] eq "Y"} {
          lassign [[$driver getInst] getLocation] driver_x driver_y
          set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
          }
        }
      }
    }
    if {$best eq ""} {
      error "clock: no leaf of the $root tree for $name"
    }
    $iterm connect [lindex $best 1]
    puts "clock: $name/$pin_name on [[lindex $best 1] getName], [format %.1f [ord::dbu_to_microns [lindex $best 0]]] um from its buffer"
  }
}
