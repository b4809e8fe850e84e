set counted {logic scan_registers other_registers clock_gates clock_buffers clock_loads hold_buffers repair_buffers port_buffers tie_cells}
set apart {taps row_ends fill decap srams partitions}
set hold_kinds {scan_inputs sram_inputs register_inputs block_inputs output_ports several_kinds not_traced}
set labels {
  logic "logic"
  scan_registers "scan flip-flops"
  other_registers "other registers"
  clock_gates "clock gates"
  clock_buffers "clock buffers"
  clock_loads "clock dummy loads"
  hold_buffers "hold buffers"
  repair_buffers "repair buffers"
  port_buffers "port buffers"
  tie_cells "tie cells"
  total "cells"
  planned "planned"
  difference "difference"
  taps "taps"
  row_ends "row end caps"
  fill "fill"
  decap "decap"
  srams "SRAMs"
  partitions "partitions"
  scan_inputs "scan inputs"
  sram_inputs "SRAM inputs"
  register_inputs "data inputs"
  block_inputs "partition inputs"
  output_ports "output ports"
  several_kinds "several kinds"
  not_traced "not traced"
}

# a net counts as a clock when typed so or when it reaches a clock pin, because before routing
# the copies that repair_clock_inverters makes drive nets that are still typed as signals
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK"} {
      return 1
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getSigType] eq "CLOCK"} {
        return 1
      }
    }
  }
  return 0
}

# the class of one instance, or an error for a cell that no rule covers
proc class_of {inst} {
  set name [$inst getName]
  set master [$inst getMaster]
  set cell [$master getName]
  if {[$master isBlock]} {
    if {[string match fakeram_* $cell]} {
      return srams
    }
    if {$cell eq "sfe_partition"} {
      return partitions
    }
    error "$name is a macro of unknown kind $cell"
  }
  if {![regexp {^([A-Z]+)[A-Za-z0-9]*_ASAP7_75t_(L|R|SL)$} $cell -> family]} {
    error "$name has the unparsed cell name $cell"
  }
  set buffer [regexp {^(BUF|HB|INV|CKINV)} $cell]

  # physical cells
  if {$family eq "TAPCELL"} {
    if {[string match TAP_TAPCELL_ROW_* $name]} {
      return taps
    }
    if {[string match PHY_EDGE_ROW_* $name]} {
      return row_ends
    }
    error "$name is a tap cell that the tap step did not name"
  }
  if {$family in {FILLER DECAP}} {
    return [expr {$family eq "DECAP" ? "decap" : "fill"}]
  }

  # cells that the flow adds, by the names that their commands give
  if {[regexp {^(clkbuf_|delaybuf_|clock_)} $name] && $buffer} {
    return clock_buffers
  }
  if {[regexp {^clkload\d+$} $name] && $buffer} {
    return clock_loads
  }
  if {[regexp {^(hold\d+|eco_hold_\d+)$} $name] && $buffer} {
    return hold_buffers
  }
  if {[regexp {^(input\d+|output\d+|scan_out_buffer_\d+)$} $name] && $buffer} {
    return port_buffers
  }
  if {[regexp {^max_length\d+$} $name] && $buffer} {
    return [expr {[drives_clock $inst] ? "clock_buffers" : "repair_buffers"}]
  }
  if {[regexp {^(place|wire|max_cap|load_slew|rebuffer|split)\d+$} $name] && $buffer} {
    return repair_buffers
  }
  if {[regexp {^clone\d+$} $name]} {
    return repair_buffers
  }

  # repair_tie_fanout names each tie cell after its load
  if {$family in {TIEHI TIELO}} {
    return tie_cells
  }

  # repair_clock_inverters gives each clock inverter's copy the original's name and a number
  if {[regexp {(^|[./])_\d+__\d+$} $name]} {
    if {$buffer && [drives_clock $inst]} {
      return clock_buffers
    }
    error "$name ($cell) is named as a clock inverter's copy but drives no clock net"
  }

  # cells from synthesis
  if {[string match SDF* $cell]} {
    return scan_registers
  }
  if {[regexp {^(DFF|DHL|DLL|ASYNC)} $cell]} {
    return other_registers
  }
  if {$family eq "ICG"} {
    return clock_gates
  }
  if {[regexp {(^|[./])_\d+_$} $name]} {
    return logic
  }
  error "$name ($cell) belongs to no known class"
}

# the kind and unit of the inputs that a hold buffer feeds, traced through logic and further hold buffers
proc hold_targets {inst depth} {
  set targets {}
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
      continue
    }
    set net [$out getNet]
    if {[llength [$net getBTerms]] > 0} {
      lappend targets {output_ports ports}
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set next [$load getInst]
      set cell [[$next getMaster] getName]
      set pin [[$load getMTerm] getName]
      set name [$next getName]
      set unit [regsub {[0-9]*(\\\[.*)?$} [lindex [split $name .] 0] {}]
      if {[string first . $name] < 0 && ![[$next getMaster] isBlock]} {
        set unit "top module"
      }
      if {[[$next getMaster] isBlock]} {
        lappend targets [list [expr {[string match fakeram_* $cell] ? "sram_inputs" : "block_inputs"}] $unit]
      } elseif {[regexp {^(SDF|DFF|DHL|DLL|ASYNC|ICG)} $cell]} {
        lappend targets [list [expr {$pin in {SI SE} ? "scan_inputs" : "register_inputs"}] $unit]
      } elseif {$depth > 0} {
        lappend targets {*}[hold_targets $next [expr {$depth - 1}]]
      } else {
        lappend targets {not_traced "not traced"}
      }
    }
  }
  return [lsort -unique $targets]
}

proc count_level {path} {
  if {![file exists $path]} {
    error "$path is missing"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    odb::dbDatabase_destroy $db
    error "$path can't be read: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    odb::dbDatabase_destroy $db
    error "$path holds no design"
  }
  set counts [dict create]
  set units [dict create]
  set unknown {}
  foreach inst [[$chip getBlock] getInsts] {
    if {[catch {class_of $inst} class]} {
      lappend unknown $class
      continue
    }
    dict incr counts $class
    if {$class eq "hold_buffers"} {
      set targets [hold_targets $inst 12]
      set kinds [lsort -unique [lmap target $targets {lindex $target 0}]]
      set kind [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "several_kinds"}]
      dict incr counts hold:$kind
      set names [lsort -unique [lmap target $targets {lindex $target 1}]]
      dict incr units [expr {[llength $names] == 1 ? [lindex $names 0] : "several units"}]
    }
  }
  odb::dbDatabase_destroy $db
  return [list $counts $units $unknown]
}

proc print_row {label columns} {
  set line [format "%-18s" $label]
  foreach column $columns {
    append line [format " %*s" $::width $column]
  }
  puts $line
}

proc count {counts class} {
  return [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
}

set failures 0
set levels {}
set given [expr {[info exists ::env(CELL_BREAKDOWN_LEVELS)] ? $::env(CELL_BREAKDOWN_LEVELS) : ""}]
if {[llength $given] == 0 || [llength $given] % 3 != 0} {
  puts "FAIL: CELL_BREAKDOWN_LEVELS must list a name, a database and a planned count for each level"
  incr failures
  set given {}
}
foreach {level path planned} $given {
  if {[catch {count_level $path} result]} {
    puts "FAIL: $level: $result"
    incr failures
    continue
  }
  lassign $result counts units unknown
  if {[llength $unknown] > 0} {
    puts "FAIL: $level: [llength $unknown] cells of no known class in $path"
    foreach line [lrange $unknown 0 9] {
      puts "FAIL: $level: $line"
    }
    incr failures
    continue
  }
  set total 0
  foreach class $counted {
    incr total [count $counts $class]
  }
  if {$total == 0} {
    puts "FAIL: $level: no standard cells in $path"
    incr failures
    continue
  }
  dict set counts total $total
  dict set counts planned $planned
  dict set counts difference [expr {$total - $planned}]
  lappend levels $level $counts $units $path
}

# one column for each level
if {[llength $levels] > 0} {
  set width [tcl::mathfunc::max 8 {*}[lmap {level counts units path} $levels {string length $level}]]
  print_row class [lmap {level counts units path} $levels {set level}]
  foreach class [concat $counted total planned difference $apart] {
    print_row [dict get $labels $class] [lmap {level counts units path} $levels {count $counts $class}]
  }

  puts ""
  print_row "hold buffers to" [lmap {level counts units path} $levels {set level}]
  foreach kind $hold_kinds {
    print_row [dict get $labels $kind] [lmap {level counts units path} $levels {count $counts hold:$kind}]
  }

  puts ""
  foreach {level counts units path} $levels {
    set list [lmap {unit number} [lsort -stride 2 -index 1 -integer -decreasing $units] {format "%s %d" $unit $number}]
    if {[llength $list] > 0} {
      puts "$level hold buffers by unit: [join $list {, }]"
    }
    puts "$level: $path"
  }
}
# hold buffer goals, as a level's name and a count
set goals [expr {[info exists ::env(CELL_BREAKDOWN_HOLD_GOALS)] ? $::env(CELL_BREAKDOWN_HOLD_GOALS) : ""}]
if {[llength $goals] % 2 != 0} {
  puts "FAIL: CELL_BREAKDOWN_HOLD_GOALS must list a level and a count for each goal"
  incr failures
  set goals {}
}
foreach {goal_level goal} $goals {
  set found 0
  foreach {level counts units path} $levels {
    if {[lindex [split $level /] 0] ne $goal_level} {
      continue
    }
    set found 1
    set held [count $counts hold_buffers]
    if {$held > $goal} {
      puts "FAIL: $level: $held hold buffers against a goal of at most $goal"
      incr failures
    } else {
      puts "$level: $held hold buffers, goal at most $goal"
    }
  }
  if {!$found} {
    puts "FAIL: no counted level $goal_level for a hold buffer goal"
    incr failures
  }
}

puts "CELL BREAKDOWN [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
