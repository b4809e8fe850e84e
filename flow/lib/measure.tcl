proc cell_counts {} {
  set counts {cells 0 taps 0 registers 0 scan 0 gates 0 buffers 0 L 0 R 0 SL 0 area 0.0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER}} {
      continue
    }
    if {[string match TAPCELL* $name]} {
      dict incr counts taps
      continue
    }
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name]} {
      dict incr counts registers
    }
    if {[string match SDF* $name]} {
      dict incr counts scan
    }
    if {[string match ICG* $name]} {
      dict incr counts gates
    }
    if {[regexp {^(BUF|HB|INV)} $name]} {
      dict incr counts buffers
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
      dict incr counts $flavor
    }
  }
  return $counts
}

proc report_cell_counts {} {
  set counts [cell_counts]
  dict with counts {
    puts [format "cells %d (registers %d, scan %d, clock gates %d, buffers and inverters %d), taps %d, area %.1f um2" \
      $cells $registers $scan $gates $buffers $taps $area]
    puts [format "threshold LVT %d (%.1f%%), RVT %d (%.1f%%), SLVT %d (%.1f%%)" \
      $L [expr {100.0 * $L / $cells}] $R [expr {100.0 * $R / $cells}] $SL [expr {100.0 * $SL / $cells}]]
  }
}
