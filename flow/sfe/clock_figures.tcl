source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(CLOCK_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
source $::env(CTS_SDC)
set_propagated_clock [all_clocks]

set corner $::env(CORNERS)
set library [lindex [glob $::env(PARTITION_VIEWS)/sfe_partition_$corner.lib] 0]
set channel [open $library r]
set text [read $channel]
close $channel
if {![regexp {pin\("clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> insertion]} {
  error "clock figures: no max_clock_tree_path on clk in $library"
}

proc percentile {values fraction} {
  return [lindex $values [expr {int(round($fraction * ([llength $values] - 1)))}]]
}

# top registers
set arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[string match partition* [get_full_name $pin]]} {
    continue
  }
  lappend arrivals [get_property $pin arrival_max_rise]
}
if {![llength $arrivals]} {
  error "clock figures: no top register is clocked by clk"
}
set arrivals [lsort -real $arrivals]

set output [open $::env(CLOCK_FIGURES) w]
puts $output [format "corner %s, %d top registers" $corner [llength $arrivals]]
puts $output [format "top registers: min %.1f, 1%% %.1f, median %.1f, 99%% %.1f, max %.1f ps, spread %.1f ps" \
  [lindex $arrivals 0] [percentile $arrivals 0.01] [percentile $arrivals 0.5] [percentile $arrivals 0.99] [lindex $arrivals end] \
  [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]

# partition clock pins and their registers
puts $output [format "partition view insertion %.1f ps" $insertion]
foreach index {0 1 2 3 4 5 6 7} {
  set arrival [get_property [get_pins partition$index/clk] arrival_max_rise]
  puts $output [format "partition%d/clk %.1f ps, registers near %.1f ps" $index $arrival [expr {$arrival + $insertion}]]
}
close $output
