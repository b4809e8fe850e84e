set work $::env(FLAT_WORK)
file mkdir $work

proc stop {text} {
  puts "FAIL: $text"
  puts "FLAT TIMING FAIL"
  exit 1
}

# one sta session for each mode and corner, three at a time
if {![info exists ::env(FLAT_MODE)]} {
  puts "top netlist $::env(FLAT_TOP_NETLIST)"
  puts "partition netlist $::env(FLAT_PARTITION_NETLIST), linked into partition0 to partition7"
  foreach level {TOP PARTITION} {
    set folder $::env(FLAT_${level}_PARASITICS)
    puts "[string tolower $level] parasitics [expr {$folder eq "" ? "none" : "$folder/SS.spef and FF.spef"}]"
  }
  set failures 0
  set rows {}

  # release goals in ps, for every mode at both corners
  set setup_goal [expr {[info exists ::env(FLAT_SETUP_GOAL)] ? $::env(FLAT_SETUP_GOAL) : 0}]
  set hold_goal [expr {[info exists ::env(FLAT_HOLD_GOAL)] ? $::env(FLAT_HOLD_GOAL) : 0}]
  puts "goals: setup $setup_goal ps, hold $hold_goal ps"
  foreach corner {SS FF} {
    set sessions {}
    foreach mode {func shift bist} {
      set ::env(FLAT_MODE) $mode
      set ::env(FLAT_CORNER) $corner
      set ::env(FLAT_WORK) $work/${mode}_$corner
      set log $work/${mode}_$corner.log
      lappend sessions $mode $log [open "|timeout 3600 sta -no_splash -threads 1 -exit [info script] >& $log" w]
    }
    foreach {mode log pipe} $sessions {
      set crashed [catch {close $pipe}]
      set channel [open $log]
      set text [read $channel]
      close $channel
      foreach line [split $text \n] {
        if {([regexp {^(note:|linked |parasitics on)} $line] && $corner eq "SS" || [regexp {^\S+ ports from} $line]) && $mode eq "func"} {
          puts $line
        }
        if {[string match "FAIL:*" $line]} {
          puts "$mode $corner $line"
        }
      }
      if {![regexp {RESULT \S+ \S+ setup (\S+) ps \(total (\S+)\) hold (\S+) ps \(total (\S+)\) parasitics (\S+)} \
              $text -> setup setup_total hold hold_total parasitics] || $crashed} {
        puts "FAIL: $mode at $corner gave no result, see $log"
        incr failures
        lappend rows [list $mode $corner - - - - -]
        continue
      }
      if {$setup < 0 || $hold < 0} {
        incr failures
      }
      if {$setup < $setup_goal || $hold < $hold_goal} {
        puts [format "FAIL: %s at %s gave %.1f ps of setup and %.1f ps of hold against goals of %.1f and %.1f ps" \
          $mode $corner $setup $hold $setup_goal $hold_goal]
        incr failures
      }
      lappend rows [list $mode $corner $setup $setup_total $hold $hold_total $parasitics]
    }
  }
  puts [format "%-6s %-6s %12s %12s %12s %12s  %s" mode corner "setup (ps)" "setup tns" "hold (ps)" "hold tns" parasitics]
  foreach row $rows {
    puts [format "%-6s %-6s %12s %12s %12s %12s  %s" {*}$row]
  }
  puts "FLAT TIMING [expr {$failures ? "FAIL" : "PASS"}]"
  exit [expr {$failures ? 1 : 0}]
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_netlist $::env(FLAT_TOP_NETLIST)
set partition_netlist $::env(FLAT_PARTITION_NETLIST)
set root [file normalize [file join [file dirname [info script]] ..]]
foreach path [list $top_netlist $partition_netlist] {
  if {![file exists $path]} {
    stop "$path is missing"
  }
}

# liberty at one corner
# OpenSTA gives an ICG no rising edge while its enable or test enable is held at 1, as in shift, so its
# registers go untimed. the clock arc's when condition is dropped in a copy of each flop library.
suppress_msg 1212
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set files {}
foreach group {AO INVBUF OA SIMPLE} {
  foreach flavor {LVT RVT SLVT} {
    lappend files {*}[glob $libraries/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_2*.lib.gz]
  }
}
foreach flavor {LVT RVT SLVT} {
  set source [open $libraries/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib]
  set text [read $source]
  close $source
  if {[regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text] == 0} {
    stop "no clock gate condition found in the $flavor flop library"
  }
  set copy $work/asap7sc7p5t_SEQ_${flavor}_${corner}.lib
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  lappend files $copy
}
lappend files $libraries/fakeram_256x128.lib
foreach file $files {
  read_liberty $file
}

# both levels, linked flat
read_verilog $partition_netlist
read_verilog $top_netlist
if {![link_design sfe]} {
  stop "the top did not link"
}
set partitions {}
foreach instance [get_cells *] {
  if {[get_property $instance ref_name] eq "sfe_partition"} {
    lappend partitions [get_name $instance]
  }
}
set partitions [lsort -dictionary $partitions]
if {$partitions ne {partition0 partition1 partition2 partition3 partition4 partition5 partition6 partition7}} {
  stop "the top holds partitions {$partitions}, not partition0 to partition7"
}
set leaves 0
set physical 0
foreach instance [get_cells -hierarchical *] {
  if {![$instance is_leaf]} {
    continue
  }
  incr leaves
  if {[$instance liberty_cell] ne "NULL"} {
    continue
  }
  set cell [get_property $instance ref_name]
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    stop "[get_full_name $instance] is a $cell, which has no liberty"
  }
  incr physical
}
puts "linked $top_netlist with $partition_netlist in 8 copies, $leaves leaf instances, $physical of them taps and fill"

# parasitics
proc read_parasitics {file args} {
  if {![file exists $file]} {
    stop "$file is missing"
  }
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}
set top_parasitics $::env(FLAT_TOP_PARASITICS)
set partition_parasitics $::env(FLAT_PARTITION_PARASITICS)
if {$top_parasitics eq "" && $partition_parasitics eq ""} {
  set parasitics none
  puts "note: no SPEF is read, so wires have no delay and every slack is optimistic"
} else {
  read_parasitics $top_parasitics/$corner.spef
  foreach partition $partitions {
    read_parasitics $partition_parasitics/$corner.spef -path $partition
  }
  set parasitics extracted
  report_parasitic_annotation -report_unannotated > $work/annotation.rpt
  set channel [open $work/annotation.rpt]
  set annotation [read $channel]
  close $channel
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    stop "unparsed annotation report $work/annotation.rpt"
  }

  # a driver whose net has no load, such as a dummy clock load, is in no SPEF
  set missing 0
  set unloaded 0
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    set port [get_ports -quiet $name]
    if {$pin ne ""} {
      set net [$pin net]
    } elseif {$port ne "" && [get_nets -quiet $name] ne ""} {
      set net [get_nets $name]
    } else {
      stop "unparsed line in $work/annotation.rpt: $line"
    }
    if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
      incr unloaded
    } else {
      incr missing
    }
  }
  if {$missing > 0} {
    stop "$missing loaded drivers lack parasitics, see $work/annotation.rpt"
  }
  puts "parasitics on every loaded net, $unloaded drivers without a load left out"
}

# constraints of the mode
if {$parasitics eq "extracted"} {
  set ::clock_tree_built 1
} else {
  puts "note: clocks are ideal, since without parasitics the trees are not timed"
}
# the port budgets are the top's interface, and the top's sign-off counts them from the register nearest the mean
# arrival of its own registers. flat, the partitions' registers would join that mean and move it, so the ports
# are timed from the reference pin that the top's sign-off chose for this mode and corner.
set constraints $root/constraints/sfe_$mode.sdc
if {$parasitics eq "extracted"} {
  set effective $::env(FLAT_TOP_SIGNOFF)/timing/$mode/$corner/effective.sdc
  if {![file exists $effective]} {
    stop "$effective is missing, so the ports have no reference pin"
  }
  set channel [open $effective]
  set chosen [read $channel]
  close $channel
  set channel [open $constraints]
  set text [read $channel]
  close $channel
  foreach clock {clk tck} {
    set call "\[at_mean_arrival $clock\]"
    if {[string first $call $text] < 0} {
      continue
    }
    set pattern [format {\[get_clocks \{%s\}\] [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $clock]
    if {![regexp $pattern $chosen -> pin]} {
      stop "$effective names no reference pin for $clock"
    }
    set text [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $text]
    puts "$clock ports from $pin, as in the top's sign-off"
  }
  set constraints $work/sfe_$mode.sdc
  set channel [open $constraints w]
  puts -nonewline $channel $text
  close $channel
}
if {[catch {read_sdc $constraints} message]} {
  stop "constraints/sfe_$mode.sdc: $message"
}
if {$parasitics eq "extracted"} {
  set_propagated_clock [all_clocks]
}
# the sram has a typical view alone, so it carries twice the derate at every corner
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# slack
set report $work/paths.rpt
report_checks -path_delay max -group_path_count 5 -digits 2 > $report
report_checks -path_delay min -group_path_count 5 -digits 2 >> $report
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
foreach value [list $setup $hold] {
  if {abs($value) > 1e20} {
    stop "no constrained path in mode $mode at $corner"
  }
}
puts [format "RESULT %s %s setup %.1f ps (total %.1f) hold %.1f ps (total %.1f) parasitics %s" \
  $mode $corner $setup $setup_total $hold $hold_total $parasitics]
exit 0
