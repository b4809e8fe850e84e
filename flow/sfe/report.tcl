set project [file normalize [file join [file dirname [info script]] .. ..]]
source $::env(SCRIPTS_DIR)/load.tcl
source [file join $project flow lib measure.tcl]

set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
set output [file join $::env(REPORTS_DIR) top_$stage]
file mkdir $output

# functional mode with scan held off, as sign-off reads it
unset -nocomplain ::env(SDC_SCAN_FREE)
set placed [string match 3_* $stage]
if {!$placed} {
  set ::clock_tree_built 1
}
read_sdc $project/constraints/sfe_func.sdc
if {!$placed} {
  set_propagated_clock [all_clocks]
}
if {[string match 6_* $stage]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
} elseif {[string match 5_* $stage]} {
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# size

report_design_area
report_cell_counts
set rows 0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set rows [expr {$rows + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
puts [format "spine rows %.1f um2, utilization of the spine %.1f%%" $rows [expr {100.0 * [dict get [cell_counts] area] / $rows}]]

# timing

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
if {!$placed} {
  report_clock_skew
}
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -format full_clock_expanded > [file join $output worst_setup_slow.txt]
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded > [file join $output worst_hold_fast.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $output electrical.txt]
check_setup -verbose > [file join $output check_setup.txt]

# lanes past the keep-out
# after global routing, the bus and egress cross the keep-out's column in the lanes between it and
# the partitions. Each lane's routes on each layer are counted against the layer's tracks there.

if {[string match {[56]_*} $stage]} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M1"} {
      set keepout $box
    }
  }
  set centre [expr {([$keepout xMin] + [$keepout xMax]) / 2}]
  set height [[[$block findInst partition0] getBBox] getDY]
  set die [$block getDieArea]
  set lanes [list south [expr {[$die yMin] + $height}] [$keepout yMin] north [$keepout yMax] [expr {[$die yMax] - $height}]]
  set counts {}
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$box xMin] > $centre || [$box xMax] < $centre} {
        continue
      }
      foreach {lane low high} $lanes {
        set middle [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$middle > $low && $middle < $high} {
          dict incr counts "$lane [[$guide getLayer] getName]"
        }
      }
    }
  }
  foreach {lane low high} $lanes {
    foreach name {M2 M4 M6} {
      set layer [$tech findLayer $name]
      set tracks [expr {($high - $low) / [$layer getPitch]}]
      set used [expr {[dict exists $counts "$lane $name"] ? [dict get $counts "$lane $name"] : 0}]
      puts [format "lane %s %s: %d routes on %d tracks" $lane $name $used $tracks]
    }
  }
}
