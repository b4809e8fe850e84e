proc flavor_of {cell} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $cell -> flavor]} {
    return $flavor
  }
  return ""
}

# taps, fill and decap hold no logic and are not counted
proc counted {cell} {
  return [expr {![regexp {^(TAPCELL|FILLER|DECAP)} $cell]}]
}

proc count_database {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set cells {}
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend cells macro
    } else {
      lappend cells [$master getName]
    }
  }
  odb::dbDatabase_destroy $db
  return $cells
}

proc count_netlist {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  regsub -all {//[^\n]*} $text {} text
  regsub -all {\mendmodule\M} $text {endmodule;} text
  set cells {}
  set modules 0
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {$statement eq ""} {
      continue
    }
    set keyword [lindex [regexp -inline {^\S+} $statement] 0]
    if {$keyword eq "module"} {
      incr modules
    } elseif {$keyword in {endmodule input output inout wire assign}} {
      continue
    } elseif {[regexp {^(\S+)\s+(\\\S+|[A-Za-z_][A-Za-z_0-9$]*)\s*\(.*\)$} $statement -> cell]} {
      lappend cells $cell
    } else {
      error "unparsed statement in $path: [string range $statement 0 80]"
    }
  }
  if {$modules != 1} {
    error "$path holds $modules modules, not one"
  }
  return $cells
}

set limit 35.0
set failures 0
puts [format "%-14s %8s %8s %8s %8s %8s  %s" level cells SLVT LVT RVT "SLVT %" source]
foreach {level path} $::env(SLVT_LEVELS) {
  if {![file exists $path]} {
    puts "FAIL: $level: $path is missing"
    incr failures
    continue
  }
  if {[catch {
    if {[file extension $path] eq ".odb"} {
      set cells [count_database $path]
    } else {
      set cells [count_netlist $path]
    }
  } message]} {
    puts "FAIL: $level: $message"
    incr failures
    continue
  }
  array unset count
  array set count {SL 0 L 0 R 0 macro 0 physical 0}
  foreach cell $cells {
    set flavor [flavor_of $cell]
    if {$cell eq "macro" || [regexp {^(fakeram_256x128|sfe_partition)$} $cell]} {
      incr count(macro)
    } elseif {![counted $cell]} {
      incr count(physical)
    } elseif {$flavor ne ""} {
      incr count($flavor)
    } else {
      puts "FAIL: $level: $cell is neither a kit cell nor a known macro"
      incr failures
    }
  }
  set total [expr {$count(SL) + $count(L) + $count(R)}]
  if {$total == 0} {
    puts "FAIL: $level: no standard cells in $path"
    incr failures
    continue
  }
  set share [expr {100.0 * $count(SL) / $total}]
  puts [format "%-14s %8d %8d %8d %8d %8.1f  %s" $level $total $count(SL) $count(L) $count(R) $share $path]
  puts [format "%-14s %s macros and %s taps and fill left out" "" $count(macro) $count(physical)]
  if {$share > $limit} {
    puts [format "FAIL: %s: SLVT is %.1f%% of standard cells, over the limit of %.0f%%" $level $share $limit]
    incr failures
  }
}
puts "SLVT SHARE [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
