set database $::env(CHECK_DATABASE)
set config $::env(CHECK_CONFIG)
set failures 0

proc result {ok text} {
  global failures
  if {$ok} {
    puts "pass: $text"
  } else {
    puts "FAIL: $text"
    incr failures
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

read_db $database
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# flow settings
set settings {}
set channel [open $config r]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*export\s+([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $channel
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![dict exists $settings $name]} {
    dict set settings $name missing
  }
}
result [expr {[dict get $settings MIN_ROUTING_LAYER] in {M1 M2}}] \
  "lowest signal layer [dict get $settings MIN_ROUTING_LAYER], target M1 or M2"
result [expr {[dict get $settings MAX_ROUTING_LAYER] eq "M6"}] \
  "highest signal layer [dict get $settings MAX_ROUTING_LAYER], target M6"

# utilization
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
result [expr {abs($utilization - 54.0) <= 2.0}] \
  [format "utilization %.1f%%, target 54%% within 2 points" $utilization]

# srams, west to east
set plan {bank0_sram MY bank1_sram R0 bitmap_sram MY bank2_sram MY bank3_sram R0}
set boxes {}
foreach {name orientation} $plan {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *$name* [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    result 0 "$name found [llength $found] times"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  dict set boxes $name [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  result [expr {[$inst getOrient] eq $orientation}] "$name orientation [$inst getOrient], target $orientation"
  result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name placement [$inst getPlacementStatus], target fixed"
  set gap [expr {[microns [$core yMax]] - [microns [$box yMax]]}]
  result [expr {$gap >= 0 && $gap < 0.3}] [format "%s top %.3f um below the core's north edge, target under 0.3" $name $gap]
}
if {[dict size $boxes] == 5} {
  set order [lsort -real -index 1 [lmap name [dict keys $boxes] {list $name [lindex [dict get $boxes $name] 0]}]]
  result [expr {[lmap entry $order {lindex $entry 0}] eq [dict keys $boxes]}] "sram order [lmap entry $order {lindex $entry 0}]"
  result [expr {abs([lindex [dict get $boxes bank0_sram] 0] - [microns [$core xMin]]) < 0.1}] "bank0_sram on the core's west edge"
  result [expr {abs([lindex [dict get $boxes bank3_sram] 2] - [microns [$core xMax]]) < 0.1}] "bank3_sram on the core's east edge"
  result [expr {abs([lindex [dict get $boxes bitmap_sram] 0] - [lindex [dict get $boxes bank1_sram] 2]) < 0.1}] \
    "bitmap_sram against bank1_sram"
  set channel_a [expr {[lindex [dict get $boxes bank1_sram] 0] - [lindex [dict get $boxes bank0_sram] 2]}]
  set channel_b [expr {[lindex [dict get $boxes bank3_sram] 0] - [lindex [dict get $boxes bank2_sram] 2]}]
  result [expr {abs($channel_a - $channel_b) < 0.1 && $channel_a >= 10.0}] \
    [format "channels %.2f and %.2f um, target equal and at least 10" $channel_a $channel_b]
}

# pins
set wrong {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$term getBPins]
  if {[llength $pins] == 0} {
    lappend wrong "[$term getName] (unplaced)"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M5" || [$box yMin] != [$die yMin]} {
        lappend wrong "[$term getName] ([[$box getTechLayer] getName] at [microns [$box xMin]] [microns [$box yMin]])"
      }
    }
  }
}
result [expr {[llength $wrong] == 0}] "signal pins on the south edge on M5, [llength $wrong] elsewhere [lrange $wrong 0 4]"

# scan
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan
  } elseif {[string match DFFHQN* $master]} {
    incr plain
  }
}
result [expr {$scan > 0 && $plain == 0}] "$scan scan flip-flops and $plain plain ones"
proc next_scan_flop {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return $inst
      }
      if {$pin eq "A" && [string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return NULL
}

set lengths {}
for {set chain 0} {$chain < 4} {incr chain} {
  set term [$block findBTerm "scan_in\[$chain\]"]
  set length 0
  set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
  while {$net ne "NULL" && $length <= $scan} {
    set flop [next_scan_flop $net]
    if {$flop eq "NULL"} {
      break
    }
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  lappend lengths $length
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
result [expr {$shortest > 0 && $longest <= 1.1 * $shortest}] "scan chains of $lengths, target four within 10%"
result [expr {[tcl::mathop::+ {*}$lengths] == $scan}] "[tcl::mathop::+ {*}$lengths] of $scan scan flip-flops on a chain"

if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
exit 0
