source [file join [file dirname [info script]] .. lib scan.tcl]
source [file join [file dirname [info script]] .. lib top.tcl]

# keep-out blockage, lifted for global placement
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M1"} {
    odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# four chains along the spine, following the clock gates within strips of 40 um
scan_stitch_by_clock 4 {scan_in[%d]} {scan_out[%d]} 40.0
