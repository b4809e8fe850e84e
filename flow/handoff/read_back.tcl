set level $::env(HANDOFF_LEVEL)
set views $::env(HANDOFF_VIEWS)
set arrivals $::env(HANDOFF_ARRIVALS)
set sampled $::env(HANDOFF_PORTS)
set failures 0
if {![llength $sampled]} {
  error "no ports are sampled for the budget checks"
}

proc check {name passed detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc listed {label names} {
  if {![llength $names]} {
    return ""
  }
  return ", $label [llength $names]: [join [lrange $names 0 4] { }][expr {[llength $names] > 5 ? " ..." : ""}]"
}

proc read_lines {path} {
  set channel [open $path r]
  set lines [split [read $channel] \n]
  close $channel
  return $lines
}

# database

read_db $::env(HANDOFF_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set database_pins {}
set supplies {}
foreach term [$block getBTerms] {
  dict set database_pins [$term getName] [string map {INOUT inout INPUT input OUTPUT output} [$term getIoType]]
  if {[$term getSigType] in {POWER GROUND}} {
    lappend supplies [$term getName]
  }
}

# lef

set lef_name ""
set lef_size {}
set lef_pins {}
set pin ""
foreach line [read_lines $views/$level.lef] {
  if {[regexp {^MACRO\s+(\S+)} $line -> name]} {
    set lef_name $name
  } elseif {[regexp {^\s+SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
    set lef_size [list $width $height]
  } elseif {[regexp {^  PIN\s+(\S+)} $line -> pin]} {
    dict set lef_pins $pin ""
  } elseif {$pin ne "" && [regexp {^\s+DIRECTION\s+(\S+)\s*;} $line -> direction]} {
    dict set lef_pins $pin [string tolower $direction]
  } elseif {[regexp {^  END\s+(\S+)} $line -> ended] && $ended eq $pin} {
    set pin ""
  }
}
if {![llength $lef_size]} {
  error "$views/$level.lef gives no SIZE"
}

check lef/macro [expr {$lef_name eq $level}] "MACRO $lef_name"
lassign $lef_size width height
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
check lef/size [expr {abs($width - $die_width) < 0.5 / $dbu && abs($height - $die_height) < 0.5 / $dbu}] \
  "LEF $width x $height um, database $die_width x $die_height um"

set missing [lsort [lmap name [dict keys $database_pins] { if {[dict exists $lef_pins $name]} continue; set name }]]
set extra [lsort [lmap name [dict keys $lef_pins] { if {[dict exists $database_pins $name]} continue; set name }]]
check lef/pins [expr {![llength $missing] && ![llength $extra]}] \
  "[dict size $lef_pins] in the LEF, [dict size $database_pins] in the database[listed missing $missing][listed extra $extra]"
set turned [lsort [lmap name [dict keys $lef_pins] {
  if {![dict exists $database_pins $name] || [dict get $lef_pins $name] eq [dict get $database_pins $name]} continue
  set name
}]]
check lef/directions [expr {![llength $turned]}] "[llength $turned] pins differ from the database[listed differing $turned]"

# netlist and parasitics, where the level hands them over

if {[file exists $views/$level.v]} {
  set ports {}
  set inside 0
  foreach line [read_lines $views/$level.v] {
    if {[regexp "^module\\s+$level\\M" $line]} {
      set inside 1
    } elseif {$inside && [regexp {^endmodule} $line]} {
      break
    } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> - high low name]} {
      if {$high eq ""} {
        lappend ports $name
      } else {
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} { lappend ports "$name\[$bit\]" }
      }
    }
  }
  set signals [lsort [lmap name [dict keys $database_pins] { if {$name in $supplies} continue; set name }]]
  set missing [lmap name $signals { if {$name in $ports} continue; set name }]
  set extra [lmap name $ports { if {[dict exists $database_pins $name]} continue; set name }]
  check netlist/ports [expr {![llength $missing] && ![llength $extra]}] \
    "[llength $ports] ports of module $level, [llength $signals] signal pins in the database[listed missing $missing][listed extra $extra]"
}

foreach corner {slow fast} {
  if {![file exists $views/${level}_$corner.spef]} continue
  set channel [open $views/${level}_$corner.spef r]
  set header [read $channel 4096]
  close $channel
  set design [lindex [regexp -inline {\*DESIGN[^\n]*} $header] 0]
  check parasitics/$corner [expr {$design eq "*DESIGN \"$level\""}] "header line $design"
}

# budgets from the mode's constraints
# the SDC runs in an interpreter of its own with its commands recorded, so its budgets are read as the file states them

set sdc [interp create]
$sdc eval {
  set budgets {}
  set clocks {}
  set uncertainty {}
  set load ""
  proc get_ports {patterns} { return [list ports {*}$patterns] }
  proc get_clocks {patterns} { return [list clocks {*}$patterns] }
  proc all_inputs {} { return [list ports *] }
  proc all_outputs {} { return [list ports *] }
  rename source source_file
  proc source {file} {}
  proc at_mean_arrival {clock} { return [list -clock $clock] }
  proc create_clock {args} {
    set options [lrange $args 0 end-1]
    set name [lindex $options [expr {[lsearch $options -name] + 1}]]
    dict set ::clocks $name period [lindex $options [expr {[lsearch $options -period] + 1}]]
    dict set ::clocks $name ports [lrange [lindex $args end] 1 end]
  }
  proc set_clock_uncertainty {args} {
    foreach clock [lrange [lindex $args end] 1 end] {
      if {"-setup" in $args} { dict set ::uncertainty $clock setup [lindex $args end-1] }
      if {"-hold" in $args} { dict set ::uncertainty $clock hold [lindex $args end-1] }
    }
  }
  proc set_load {value objects} { set ::load $value }
  proc port_delay {direction arguments} {
    set clock ""
    set sides {max min}
    set rest {}
    for {set i 0} {$i < [llength $arguments] - 1} {incr i} {
      set word [lindex $arguments $i]
      switch -- $word {
        -clock { set clock [lindex $arguments [incr i]] }
        -reference_pin { incr i }
        -max { set sides max }
        -min { set sides min }
        default { lappend rest $word }
      }
    }
    set value [lindex $rest end]
    foreach pattern [lrange [lindex $arguments end] 1 end] {
      foreach side $sides { dict set ::budgets $pattern $direction $side [list $clock $value] }
    }
  }
  proc set_input_delay {args} { port_delay input $args }
  proc set_output_delay {args} { port_delay output $args }
  proc unknown {args} { return "" }
}
$sdc eval [list source_file $::env(HANDOFF_SDC)]
set budgets [$sdc eval {set budgets}]
set clocks [$sdc eval {set clocks}]
set uncertainty [$sdc eval {set uncertainty}]
set load [$sdc eval {set load}]
interp delete $sdc
if {$load eq ""} {
  error "$::env(HANDOFF_SDC) sets no output load"
}

proc budget {port direction side} {
  set found {}
  dict for {pattern sides} $::budgets {
    if {[string match [string map {[ \\[ ] \\]} $pattern] $port] && [dict exists $sides $direction $side]} {
      set found [dict get $sides $direction $side]
    }
  }
  if {![llength $found]} {
    error "the constraints give $port no $side $direction delay"
  }
  return $found
}

# liberty

proc interpolate {index values at} {
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $at} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
}

proc numbers {text} {
  lmap value [split [string map {" " ""} $text] ,] { expr {double($value)} }
}

# {cell voltage pins} with pins as {name {direction clock arcs}} and each arc {type related tables}
proc read_liberty {path} {
  set cell ""
  set voltage ""
  set pins {}
  set pin ""
  set table ""
  set index {}
  foreach line [read_lines $path] {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
    } elseif {[regexp {^\s*nom_voltage\s*:\s*(\S+)\s*;} $line -> voltage]} {
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      dict set pins $pin {direction "" clock false arcs {}}
    } elseif {[regexp {^\s*bus\s*\(} $line]} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*(\S+)\s*;} $line -> direction]} {
      dict set pins $pin direction $direction
    } elseif {$pin ne "" && [regexp {^\s*clock\s*:\s*true\s*;} $line]} {
      dict set pins $pin clock true
    } elseif {$pin ne "" && [regexp {^\s*timing\s*\(\s*\)} $line]} {
      dict with pins $pin { lappend arcs {type "" related "" tables {}} }
    } elseif {$pin ne "" && [regexp {^\s*(related_pin|timing_type)\s*:\s*"?([^";]+)"?\s*;} $line -> key value]} {
      set key [expr {$key eq "related_pin" ? "related" : "type"}]
      dict with pins $pin { lset arcs end [dict replace [lindex $arcs end] $key $value] }
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\s*\(} $line -> table]} {
      set index {}
    } elseif {[regexp {^\s*index_1\s*\(\s*"([^"]*)"\s*\)} $line -> text]} {
      set index [numbers $text]
    } elseif {[regexp {^\s*values\s*\(\s*"([^"]*)"\s*\)\s*;} $line -> text]} {
      dict with pins $pin {
        set current [lindex $arcs end]
        dict set current tables $table [list $index [numbers $text]]
        lset arcs end $current
      }
    } elseif {[regexp {^\s*values\s*\(} $line]} {
      error "$path: a table of more than one row, which this reader does not take: $line"
    }
  }
  return [list $cell $voltage $pins]
}

proc arcs_of {pins port type} {
  if {![dict exists $pins $port]} {
    error "the view has no pin $port"
  }
  set found [lmap arc [dict get $pins $port arcs] { if {[dict get $arc type] ne $type} continue; set arc }]
  if {![llength $found]} {
    error "the view gives $port no $type arc"
  }
  return $found
}

# worst of the rise and fall tables of the arcs, at the output load where a table has one
proc arc_value {arcs kinds side} {
  set found {}
  foreach arc $arcs {
    foreach kind $kinds {
      if {[dict exists $arc tables $kind]} {
        lassign [dict get $arc tables $kind] index values
        lappend found [interpolate $index $values $::load]
      }
    }
  }
  return [tcl::mathfunc::$side {*}$found]
}

proc clock_tree {pins clock type} {
  arc_value [arcs_of $pins $clock $type] {cell_rise} [expr {$type eq "min_clock_tree_path" ? "min" : "max"}]
}

set voltages {slow 0.63 typical 0.7 fast 0.77}
set liberty_pins {}
foreach corner {slow typical fast} {
  lassign [read_liberty $views/${level}_$corner.lib] cell voltage pins
  dict set liberty_pins $corner $pins
  check liberty/$corner/cell [expr {$cell eq $level}] "cell $cell"
  check liberty/$corner/voltage [expr {$voltage ne "" && abs($voltage - [dict get $voltages $corner]) < 0.001}] \
    "nom_voltage $voltage, the corner's is [dict get $voltages $corner]"

  set missing [lsort [lmap name [dict keys $lef_pins] { if {[dict exists $pins $name]} continue; set name }]]
  set extra [lsort [lmap name [dict keys $pins] { if {[dict exists $lef_pins $name]} continue; set name }]]
  check liberty/$corner/pins [expr {![llength $missing] && ![llength $extra]}] \
    "[dict size $pins] pins, [dict size $lef_pins] in the LEF[listed missing $missing][listed extra $extra]"

  dict for {clock properties} $clocks {
    foreach port [dict get $properties ports] {
      if {![dict exists $pins $port]} {
        error "the view has no clock pin $port"
      }
      set marked [dict get $pins $port clock]
      set types [lsort -unique [lmap arc [dict get $pins $port arcs] { dict get $arc type }]]
      set tree [expr {"min_clock_tree_path" in $types && "max_clock_tree_path" in $types}]
      set detail [expr {$marked ? "clock : true" : "clock not marked"}]
      if {$tree} {
        append detail ", insertion [format %.1f [clock_tree $pins $port min_clock_tree_path]] to\
          [format %.1f [clock_tree $pins $port max_clock_tree_path]] ps (rise)"
      } else {
        append detail ", no clock tree paths"
      }
      check liberty/$corner/clock/$port [expr {$marked && $tree}] $detail
    }
  }

  set clock_ports [concat {*}[lmap {name properties} $clocks { dict get $properties ports }]]
  set strays {}
  set bare {}
  dict for {name properties} $pins {
    foreach arc [dict get $properties arcs] {
      set related [dict get $arc related]
      if {$related ne "" && $related ni $clock_ports} { lappend strays "$name from $related" }
    }
    if {$name ni $::supplies && [dict get $properties direction] eq "output" && ![llength [dict get $properties arcs]]} { lappend bare $name }
  }
  check liberty/$corner/related [expr {![llength $strays]}] "[llength $strays] arcs from pins that are no clock[listed from $strays]"
  puts "NOTE liberty/$corner: [llength $bare] outputs without an arc [join [lsort -dictionary $bare] { }]"
}

# corner order

foreach {clock properties} $clocks {
  set port [lindex [dict get $properties ports] 0]
  set slow [clock_tree [dict get $liberty_pins slow] $port max_clock_tree_path]
  set typical [clock_tree [dict get $liberty_pins typical] $port max_clock_tree_path]
  set fast [clock_tree [dict get $liberty_pins fast] $port max_clock_tree_path]
  check liberty/order/$port [expr {$fast < $typical && $typical < $slow}] \
    "latest insertion [format %.1f $slow] ps at SS, [format %.1f $typical] at TT, [format %.1f $fast] at FF"
}

# latest insertion against sta
# the arrival files give the latest register of each clock without derates, from the level's database and
# sign-off's parasitics. The view may differ by the clock port's slew and by rounding, so 2% or 5 ps is allowed.

proc latest_arrival {corner clock} {
  foreach line [read_lines $::arrivals/${::level}_$corner.arrival] {
    if {[lindex $line 0] eq $clock} {
      if {[llength $line] != 3} {
        error "$::arrivals/${::level}_$corner.arrival gives no latest arrival of $clock"
      }
      return [lindex $line 2]
    }
  }
  error "$::arrivals/${::level}_$corner.arrival gives no arrival of $clock"
}

foreach {clock properties} $clocks {
  set port [lindex [dict get $properties ports] 0]
  foreach corner {slow fast} {
    set view [clock_tree [dict get $liberty_pins $corner] $port max_clock_tree_path]
    set latest [latest_arrival $corner $clock]
    set allowed [expr {max(5.0, 0.02 * $latest)}]
    check liberty/$corner/latest/$port [expr {abs($view - $latest) <= $allowed}] \
      "view [format %.1f $view] ps, latest register [format %.1f $latest] ps in STA"
  }
}

# port arcs against the budgets
# the views hold nominal arcs without derates or uncertainty, so each arc must leave the budget and the
# clock's uncertainty outside, counted from the mean clock arrival at the registers as the constraints count it

proc arrival {corner clock} {
  foreach line [read_lines $::arrivals/${::level}_$corner.arrival] {
    if {[lindex $line 0] eq $clock} { return [lindex $line 1] }
  }
  error "$::arrivals/${::level}_$corner.arrival gives no arrival of $clock"
}

foreach port $sampled {
  set direction [dict get [dict get $liberty_pins slow] $port direction]
  lassign [budget $port $direction max] clock late
  lassign [budget $port $direction min] - early
  set period [dict get $clocks $clock period]
  set setup_margin [dict get $uncertainty $clock setup]
  set hold_margin [dict get $uncertainty $clock hold]
  set slow [dict get $liberty_pins slow]
  set fast [dict get $liberty_pins fast]
  if {$direction eq "input"} {
    set setup [arc_value [arcs_of $slow $port setup_rising] {rise_constraint fall_constraint} max]
    set mean [arrival slow $clock]
    set window [expr {$period - $setup - $mean}]
    check budget/$port/SS [expr {$window - $late >= $setup_margin}] \
      "setup [format %.1f $setup] ps, [format %.1f $window] ps left outside after the mean arrival of [format %.1f $mean], budget [format %.1f $late]"
    set hold [arc_value [arcs_of $fast $port hold_rising] {rise_constraint fall_constraint} max]
    set mean [arrival fast $clock]
    set window [expr {$mean + $early - $hold}]
    check budget/$port/FF [expr {$window >= $hold_margin}] \
      "hold [format %.1f $hold] ps, data may change [format %.1f $window] ps after the mean arrival of [format %.1f $mean], budget [format %.1f $early]"
  } else {
    set type [expr {[llength [lmap arc [dict get $slow $port arcs] { if {[dict get $arc type] ne "falling_edge"} continue; set arc }]] ? "falling_edge" : "rising_edge"}]
    set launch [expr {$type eq "falling_edge" ? $period / 2.0 : 0.0}]
    set late_output [arc_value [arcs_of $slow $port $type] {cell_rise cell_fall} max]
    set mean [arrival slow $clock]
    set window [expr {$period + $mean - $launch - $late_output}]
    check budget/$port/SS [expr {$window - $late >= $setup_margin}] \
      "clock to output [format %.1f $late_output] ps at $load fF, [format %.1f $window] ps left outside after the mean arrival of [format %.1f $mean], budget [format %.1f $late]"
    set early_output [arc_value [arcs_of $fast $port $type] {cell_rise cell_fall} min]
    set mean [arrival fast $clock]
    set window [expr {$launch + $early_output - $mean + $early}]
    check budget/$port/FF [expr {$window >= $hold_margin}] \
      "clock to output [format %.1f $early_output] ps, [format %.1f $window] ps after the mean arrival of [format %.1f $mean], budget [format %.1f $early]"
    set fast_output [arc_value [arcs_of $fast $port $type] {cell_rise cell_fall} max]
    check budget/$port/order [expr {$fast_output < $late_output}] \
      "clock to output [format %.1f $fast_output] ps at FF against [format %.1f $late_output] at SS"
  }
}

if {$failures} {
  puts "READ-BACK FAIL $level: $failures checks failed"
  exit 1
}
puts "READ-BACK PASS $level"
