source [file join [file dirname [info script]] .. lib top.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# partitions
# partition 2k stands north of the spine in column k and 2k+1 south of it, mirrored so that its pins face the spine.
# columns start on a multiple of the M5 pitch, so the partitions' M5 tracks and pins fall on the top's.

set master [[ord::get_db] findMaster sfe_partition]
set width [$master getWidth]
set height [$master getHeight]
set channel [expr {([$die dx] - 4 * $width) / 3}]
set pitch [[[ord::get_db_tech] findLayer M5] getPitch]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sfe_partition"} {
    continue
  }
  regexp {^partition([0-7])$} [$inst getName] -> index
  set column [expr {$index / 2}]
  set x [expr {round($column * ($width + $channel) / $pitch) * $pitch}]
  if {$index % 2 == 0} {
    set y [expr {[$die yMax] - $height}]
    set orient R0
  } else {
    set y [$die yMin]
    set orient MX
  }
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# thermal monitor keep-out
# the 35 um square is centred a third of the way along the spine. It takes a hard placement blockage,
# routing obstructions on M1 to M7, and no rows, so neither cells nor followpins reach it.

set size [expr {35 * $dbu}]
set centre_x [expr {[$die xMin] + [$die dx] / 3}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set keepout [odb::Rect]
$keepout init [expr {$centre_x - $size / 2}] [expr {$centre_y - $size / 2}] \
  [expr {$centre_x + $size / 2}] [expr {$centre_y + $size / 2}]

odb::dbBlockage_create $block [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] \
    [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]
}

# rows
# the top's own cells belong in the spine, so rows elsewhere are removed, and rows across the keep-out
# are split around it.

set spine_low [expr {[$die yMin] + $height}]
set spine_high [expr {[$die yMax] - $height}]

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $spine_low || [$box yMax] > $spine_high} {
    odb::dbRow_destroy $row
    continue
  }
  if {[$box yMax] <= [$keepout yMin] || [$box yMin] >= [$keepout yMax]} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set site_width [$site getWidth]
  set orient [$row getOrient]
  set west_sites [expr {([$keepout xMin] - [$box xMin]) / $site_width}]
  set east_start [expr {[$box xMin] + (([$keepout xMax] - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
  set east_sites [expr {([$box xMax] - $east_start) / $site_width}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $site_width
  odb::dbRow_create $block ${name}_east $site $east_start [$box yMin] $orient HORIZONTAL $east_sites $site_width
}

# pins
# ingress, the clock, the reset, the TAP and every scan input enter on the west end of the spine,
# and egress and every scan output leave on its east end.

proc port_names {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]
}

set low [expr {double($spine_low) / $dbu}]
set high [expr {double($spine_high) / $dbu}]

set west [concat [port_names scan_in*] [port_names {scan_en test_mode trst_n tck tms tdi tdo rst_n clk}] \
  [port_names {s_axis_tvalid s_axis_tready s_axis_tlast}] [port_names s_axis_tuser*] [port_names s_axis_tdata*]]
place_edge_pins $west west $low $high {M4 M6}

set east {}
foreach port {0 1 2 3} {
  lappend east {*}[port_names "m_axis${port}_tvalid m_axis${port}_tready"] \
    {*}[port_names m_axis${port}_tuser*] {*}[port_names m_axis${port}_tdata*]
}
lappend east {*}[port_names scan_out*]
place_edge_pins $east east $low $high {M4 M6}

# placement regions
# the top's logic is fenced along the data flow, each fence at half density so that repair and
# clock buffers, which join no fence, find room beside it.

set density 0.5
set spine_height [expr {$high - $low}]
set west_edge [expr {double([$die xMin]) / $dbu}]
set east_edge [expr {double([$die xMax]) / $dbu}]
lassign [lmap value [list [$keepout xMin] [$keepout xMax]] {expr {double($value) / $dbu}}] keepout_west keepout_east

# east end
# the skid stages and the egress enable stand against the egress pins, so that m_axis_tready and
# the port registers see short wires, and the output buffers stand just west of them.

set skid [spine_cells {egress?.out_* egress?.extra_* reset_control.egress_synchronizer.* reset_control.bist_east*
  reset_control.egress_armed*}]
set skid_west [expr {$east_edge - [cell_area $skid] / $spine_height / $density}]
fence egress_skid $skid [list [list $skid_west $low $east_edge $high]]

set buffers [spine_cells {egress?.buffer.*}]
set buffer_east [expr {$skid_west - 2}]
set buffer_west [expr {$buffer_east - [cell_area $buffers] / $spine_height / $density}]
fence egress_buffers $buffers [list [list $buffer_west $low $buffer_east $high]]

# west end

set entry [spine_cells {ingress.* tap.* bus_issue.* reset_control.reset_synchronizer.* reset_control.core_*
  reset_control.datapath_*}]
set entry_east [expr {$west_edge + [cell_area $entry] / $spine_height / $density}]
fence ingress $entry [list [list $west_edge $low $entry_east $high]]

# columns
# each merger queue lies in a band along its partition's drain pins, drawn at a third of the
# density of the other fences because the drain pins crowd both ends of a partition. Global
# placement reads a region as its bounding box, so each band is a region of its own. The merger of
# the keep-out's column starts east of it, which leaves the lanes beside it to the bus and egress,
# since with its queues there the lanes overflowed in global routing.
# The bus stage, the egress stages that pass the column and the partitions' reset registers lie
# in the middle of the spine under the bus pins, east of the keep-out where the two meet.

set middle [expr {($low + $high) / 2}]

foreach column {0 1 2 3} {
  set north [$block findInst partition[expr {2 * $column}]]

  lassign [pin_span $north drain_*] drain_west drain_east
  set drain_west [expr {max($drain_west, $entry_east + 2)}]
  set drain_east [expr {min($drain_east, $buffer_west - 2)}]
  if {$drain_west < $keepout_east && $drain_east > $keepout_west} {
    set drain_west [expr {$keepout_east + 5}]
  }
  set north_queue [spine_cells merger$column.north_*]
  set band [expr {[cell_area $north_queue] / ($drain_east - $drain_west) / ($density / 3)}]
  fence merger${column}_north $north_queue [list [list $drain_west [expr {$high - $band}] $drain_east $high]]
  set south_queue [spine_cells merger$column.south_*]
  fence merger${column}_south $south_queue [list [list $drain_west $low $drain_east [expr {$low + $band}]]]

  set patterns [list bus_stage$column.* "reset_control.north_*\[$column\]*" "reset_control.south_*\[$column\]*" \
    "reset_control.column_reset\[$column\]*"]
  for {set port 0} {$port < $column} {incr port} {
    set stage [expr {$column - $port}]
    lappend patterns "egress$port.spine_stage\[$stage\].stage_item*" "egress$port.spine_stage\[$stage\].stage_valid*" \
      "egress$port.spine_stage\[$stage\].stage_gate.*"
  }
  set stages [spine_cells $patterns]
  lassign [pin_span $north bus_*] bus_west bus_east
  if {$bus_west < $keepout_east && $bus_east > $keepout_west} {
    set bus_west [expr {$keepout_east + 2}]
  }
  set bus_east [expr {min($bus_east, $buffer_west - 2)}]
  set half_height [expr {[cell_area $stages] / ($bus_east - $bus_west) / $density / 2}]
  fence column$column $stages [list [list $bus_west [expr {$middle - $half_height}] $bus_east [expr {$middle + $half_height}]]]
}
