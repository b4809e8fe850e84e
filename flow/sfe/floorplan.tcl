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
