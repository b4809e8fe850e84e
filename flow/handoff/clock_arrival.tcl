source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(HANDOFF_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(HANDOFF_SPEF)

# the same constraints as the timing views, so that the mean arrival is the one their arcs count from
set ::env(SDC_VIEW) 1
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set means {}
foreach clock [all_clocks] {
  dict set means [get_name $clock] [mean_clock_arrival [get_name $clock]]
}

# latest register, without derates
# the views hold nominal arcs, so their latest insertion is compared with this figure. A falling-edge
# register counts from the clock's falling edge, which the waveform gives in seconds, and a partition's
# registers from its clock pin and the insertion of its view.
source [file join [file dirname [info script]] insertion.tcl]

set_timing_derate -early 1.0
set_timing_derate -late 1.0
set channel [open $::env(HANDOFF_ARRIVAL) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set falling [expr {[lindex [$clock waveform] 1] * 1e12}]
  set latest ""
  foreach {edge pins} [list 0.0 [register_clock_pins $name rise] $falling [register_clock_pins $name fall]] {
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && ($latest eq "" || $arrival - $edge > $latest)} {
        set latest [expr {$arrival - $edge}]
      }
    }
  }
  set blocks [block_register_arrivals $name]
  if {[llength $blocks] && ($latest eq "" || [lindex $blocks 1] > $latest)} {
    set latest [lindex $blocks 1]
  }
  if {$latest eq ""} {
    error "clock arrival: no register of $name has an arrival"
  }
  puts $channel "$name [dict get $means $name] $latest"
}
close $channel
