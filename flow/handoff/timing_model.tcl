source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
read_db $::env(HANDOFF_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl

read_spef $::env(HANDOFF_SPEF)

# constraints
# the view's SDC is the functional mode's without driving cells, because write_timing_model counts
# the clock port's driving cell into every arc

set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner $::env(HANDOFF_LIBERTY)

# clock tree paths through the partitions
# write_timing_model picks the clock pin whose latency is the earliest or the latest once a partition's own
# insertion is counted, and then writes that pin's arrival without it. Where a clock reaches a partition, its
# paths are written again from the arrivals without derates, the partitions' registers included.
source [file join [file dirname [info script]] insertion.tcl]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

proc set_clock_tree {text pin type rise fall} {
  set number {"[0-9.]+"}
  set pattern "(pin\\(\"$pin\"\\).*?timing_type : $type;\\s*cell_rise\\(scalar\\) \\\u007b\\s*values\\()${number}(\\);\\s*\\\u007d\\s*cell_fall\\(scalar\\) \\\u007b\\s*values\\()$number"
  if {![regsub $pattern $text "\\1\"[format %.5f $rise]\"\\2\"[format %.5f $fall]\"" text]} {
    error "timing model: no $type on $pin"
  }
  return $text
}

set channel [open $::env(HANDOFF_LIBERTY) r]
set text [read $channel]
close $channel
foreach clock [all_clocks] {
  set name [get_name $clock]
  set blocks [block_register_arrivals $name]
  if {![llength $blocks]} {
    continue
  }
  lassign $blocks min_rise max_rise min_fall max_fall
  foreach pin [register_clock_pins $name rise] {
    set min_rise [expr {min($min_rise, [get_property $pin arrival_min_rise])}]
    set max_rise [expr {max($max_rise, [get_property $pin arrival_max_rise])}]
    set min_fall [expr {min($min_fall, [get_property $pin arrival_min_fall])}]
    set max_fall [expr {max($max_fall, [get_property $pin arrival_max_fall])}]
  }
  set port [get_name [lindex [get_property $clock sources] 0]]
  set text [set_clock_tree $text $port min_clock_tree_path $min_rise $min_fall]
  set text [set_clock_tree $text $port max_clock_tree_path $max_rise $max_fall]
  puts [format "timing model: %s clock tree paths %.1f to %.1f ps (rise), partitions' registers included" $port $min_rise $max_rise]
}
set channel [open $::env(HANDOFF_LIBERTY) w]
puts -nonewline $channel $text
close $channel
