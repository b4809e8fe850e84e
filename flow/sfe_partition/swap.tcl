source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set folder $::env(ECO_DIR)
read_db $folder/7_eco.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $folder/7_eco.spef
}

proc slew_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# drivers of nets over the slew limit
# each driver takes the same cell in the SLVT flavour, which keeps its footprint and pins, so no wire changes
set drivers {}
foreach pin [slew_violations] {
  foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"] {
    lappend drivers [get_full_name [get_cells -of_objects $driver]]
  }
}
foreach name [lsort -unique $drivers] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} faster]} {
    error "no faster flavour for $name ($master)"
  }
  $inst swapMaster [[ord::get_db] findMaster $faster]
  puts "swap: $name $master to $faster"
}

set left [slew_violations]
if {[llength $left] > 0} {
  error "pins still over the slew limit: $left"
}
puts "swap: [llength [lsort -unique $drivers]] drivers swapped, no pin over the slew limit"
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

write_db $folder/8_swap.odb
write_def $folder/8_swap.def
write_verilog $folder/8_swap.v -remove_cells [find_physical_only_masters]
file copy -force $folder/7_eco.spef $folder/8_swap.spef
