# Rows that end at an SRAM halo stop just short of the nearest M5 strap, so their rails reach the grid only at the
# next strap inside, up to 5.3 um away, and the cells at the row end drop most. Each such rail gets an M2 extension
# over that outside strap and the grid's own M2 to M5 via stack there.
proc extend_rail_ends {block} {
  set reach 1800
  set inside_limit 1500
  set tech [ord::get_db_tech]
  set m2 [$tech findLayer M2]
  set m3 [$tech findLayer M3]
  set stack {}
  foreach name {VIA23_1_3_36_36 VIA34_1_2_58_52 VIA45_1_2_58_58} {
    set via [$block findVia $name]
    if {$via eq "NULL"} {
      error "rail ends: grid via $name not found"
    }
    lappend stack $via
  }

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set count 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    set rails {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer eq "M5" && [$box getWireShapeType] eq "STRIPE"} {
          lappend straps [list [$box xMin] [$box xMax]]
        } elseif {$layer eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} {
          lappend rails [list $swire [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }

    foreach rail $rails {
      lassign $rail swire x0 y0 x1 y1
      set inside {}
      set left {}
      set right {}
      foreach strap $straps {
        lassign $strap s0 s1
        if {$s0 >= $x0 && $s1 <= $x1} {
          lappend inside $strap
        } elseif {$s0 < $x0 && $s0 >= $x0 - $reach} {
          lappend left $strap
        } elseif {$s1 > $x1 && $s1 <= $x1 + $reach} {
          lappend right $strap
        }
      }
      if {[llength $inside] == 0} {
        continue
      }
      set first [lindex [lsort -integer -index 0 $inside] 0 0]
      set last [lindex [lsort -integer -index 1 $inside] end 1]

      set extensions {}
      if {$first - $x0 > $inside_limit && [llength $left] > 0} {
        lassign [lindex [lsort -integer -index 0 $left] end] s0 s1
        lappend extensions [list $s0 $x0 [expr {($s0 + $s1) / 2}]]
      }
      if {$x1 - $last > $inside_limit && [llength $right] > 0} {
        lassign [lindex [lsort -integer -index 0 $right] 0] s0 s1
        lappend extensions [list $x1 $s1 [expr {($s0 + $s1) / 2}]]
      }

      foreach extension $extensions {
        lassign $extension e0 e1 center
        set clear 1
        foreach macro $macros {
          lassign $macro m0 n0 m1 n1
          if {$e0 < $m1 + 200 && $e1 > $m0 - 200 && $y0 < $n1 && $y1 > $n0} {
            set clear 0
          }
        }
        if {!$clear} {
          continue
        }
        set y [expr {($y0 + $y1) / 2}]
        odb::dbSBox_create $swire $m2 $e0 $y0 $e1 $y1 FOLLOWPIN
        odb::dbSBox_create $swire $m3 [expr {$center - 45}] [expr {$y - 17}] [expr {$center + 45}] [expr {$y + 17}] DRCFILL
        foreach via $stack {
          odb::dbSBox_create $swire $via $center $y STRIPE
        }
        incr count
      }
    }
  }
  puts "rail ends: $count rails extended to the strap beyond their row"
  return $count
}
