source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set folder $::env(ECO_DIR)
read_db $folder/7_eco.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# timing on the route's extraction, as the route reported it
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $folder/7_eco.spef
}
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] partition_margin.tcl]
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

# slower flavours on hold paths
# A route moves wires that no repair has timed, and a path without hold buffers can come out under the margin.
# A cell on such a path takes the next slower flavour of the same cell, which keeps its footprint and pins, so
# no wire changes. A swap stays only where the endpoint gains and the setup slack through the cell keeps the margin.
proc slower {master} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[regsub "${from}\$" $master $to name]} {
      return $name
    }
  }
  return ""
}

set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set swapped 0
set tried {}
for {set pass 0} {$pass < 4} {incr pass} {
  set paths [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin -group_path_count 100 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    break
  }
  # the paths are read out before any swap, since a swap frees them
  set work {}
  foreach path $paths {
    set drivers {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
        lappend drivers $pin
      }
    }
    lappend work [$path pin] $drivers
  }

  foreach {endpoint drivers} $work {
    set slack [get_property $endpoint slack_min]
    foreach driver $drivers {
      if {$slack >= $hold_margin} {
        break
      }
      set inst [sta::sta_to_db_inst [$driver instance]]
      set name [$inst getName]
      if {$name in $tried} {
        continue
      }
      lappend tried $name
      set master [[$inst getMaster] getName]
      set target [slower $master]
      if {$target eq "" || [[ord::get_db] findMaster $target] eq "NULL"} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $target]
      set gained [get_property $endpoint slack_min]
      set setup [get_property $driver slack_max]
      if {$gained <= $slack || $setup < $setup_margin} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        continue
      }
      puts [format "hold swap: %s %s to %s, %s hold %.2f to %.2f ps, setup through it %.2f ps" \
        $name $master $target [get_full_name $endpoint] $slack $gained $setup]
      set slack $gained
      incr swapped
    }
  }
}
set left [llength [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1]]
puts "hold swap: $swapped cells swapped, $left hold endpoints left under $hold_margin ps"
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -digits 4

write_db $folder/8_hold.odb
file copy -force $folder/7_eco.spef $folder/8_hold.spef
