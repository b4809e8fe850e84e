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
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavor] $name]
    foreach {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    if {$group ne "NULL"} {
      $group addInst $scan
    }
    [$scan findITerm SE] connect $enable
    incr count
  }
  puts "scan: $count flip-flops on $clock swapped for scan flip-flops"
}

# x extent in um of the pins of a placed block whose names match a pattern
proc pin_span {inst pattern} {
  set xs {}
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
    }
  }
  if {![llength $xs]} {
    error "[$inst getName] has no pin matching $pattern"
  }
  set xs [lsort -integer $xs]
  list [ord::dbu_to_microns [lindex $xs 0]] [ord::dbu_to_microns [lindex $xs end]]
}

# standard cells not yet in a group whose names match a pattern, together with the logic that
# drives them alone. names are matched with their escapes removed, and brackets are literal.
proc spine_cells {patterns} {
  set block [ord::get_db_block]
  set patterns [lmap pattern $patterns {string map {[ \\[ ] \\]} $pattern}]
  set members {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        dict set members $inst 1
        break
      }
    }
  }
  if {![dict size $members]} {
    error "no cells match $patterns"
  }

  # the legalizer moves every other cell out of an exclusive region, so each gate whose loads all
  # lie in the region goes in with them, back through the cone until a register or a shared gate
  set pending [dict keys $members]
  while {[llength $pending]} {
    set pending [lassign $pending inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        set source [$driver getInst]
        set master [$source getMaster]
        if {![$driver isOutputSignal] || [dict exists $members $source] || [$source getGroup] ne "NULL"
            || [$master isSequential] || [$master isBlock]} {
          continue
        }
        set alone 1
        foreach output [$source getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
          }
          foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} {
              set alone 0
            }
          }
        }
        if {$alone} {
          dict set members $source 1
          lappend pending $source
        }
      }
    }
  }
  return [dict keys $members]
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# an exclusive placement region of boxes in um, snapped inward to rows and sites, holding the cells
proc fence {name insts boxes} {
  set block [ord::get_db_block]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  set room 0.0
  foreach box $boxes {
    lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
    set x0 [expr {(($x0 + $site_width - 1) / $site_width) * $site_width}]
    set x1 [expr {($x1 / $site_width) * $site_width}]
    set y0 [expr {(($y0 + $row_height - 1) / $row_height) * $row_height}]
    set y1 [expr {($y1 / $row_height) * $row_height}]
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set room [expr {$room + [ord::dbu_to_microns [expr {$x1 - $x0}]] * [ord::dbu_to_microns [expr {$y1 - $y0}]]}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  set area [cell_area $insts]
  puts [format "fence %s: %d cells, %.1f um2 in %.1f um2 (%.0f%%)" $name [llength $insts] $area $room [expr {100 * $area / $room}]]
}

# stitches the scan flip-flops into equal chains, keeping together the flip-flops of one clock net
# within each strip of the given width, so that a shift path seldom crosses between branches of
# the clock tree. The groups run west to east and each is walked in a serpentine by rows.
proc scan_stitch_by_clock {chain_count input_pattern output_pattern strip_width} {
  set block [ord::get_db_block]
  set strip [ord::microns_to_dbu $strip_width]
  set groups {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend groups [list [expr {$x / $strip}] [[[$inst findITerm CLK] getNet] getName]] [list $x $y $inst]
  }

  set flops {}
  set turn 0
  foreach key [lsort -index 0 -integer [lsort -index 1 [dict keys $groups]]] {
    set members [lsort -integer -index 0 [dict get $groups $key]]
    set rows {}
    foreach member $members {
      dict lappend rows [expr {[lindex $member 1] / 270}] $member
    }
    foreach row [lsort -integer [dict keys $rows]] {
      set line [dict get $rows $row]
      if {$turn % 2} {
        set line [lreverse $line]
      }
      incr turn
      foreach member $line {
        lappend flops [lindex $member 2]
      }
    }
  }

  set total [llength $flops]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set members [lrange $flops $first $last]

    # a chain must not end on the first stage of a synchronizer, which the crossing check rejects
    if {[string match *synchronizer.stage1* [[lindex $members end] getName]]} {
      set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
    }

    set previous [port_net [format $input_pattern $chain]]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set output [$block findBTerm [format $output_pattern $chain]]
    $output disconnect
    $output connect $previous
    puts "scan: chain $chain has [llength $members] flip-flops, the last [[lindex $members end] getName]"
  }
  remove_unloaded_drivers
}
