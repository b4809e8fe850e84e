# faults that scripts/check_top_floorplan.tcl must find in a placed top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a south partition left unmirrored
set south [$block findInst partition1]
$south setPlacementStatus PLACED
$south setOrient R0

# a cell moved into the keep-out
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M1"} {
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set keepout_top [$box yMax]
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $inst setLocation $centre_x $centre_y
    break
  }
}

# a skid register of egress port 0 left in the middle of the spine
foreach inst [$block getInsts] {
  if {[string match {egress0.out_item*} [$inst getName]]} {
    $inst setLocation [expr {[[$block getDieArea] xMax] / 2}] [lindex [$inst getLocation] 1]
    break
  }
}

# an ingress pin on the east edge
set pin [lindex [[$block findBTerm s_axis_tvalid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set y [$box yMin]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create [$block findBTerm s_axis_tvalid]]
set die [$block getDieArea]
odb::dbBox_create $pin $layer [expr {[$die xMax] - 200}] $y [$die xMax] [expr {$y + [$layer getWidth]}]
$pin setPlacementStatus PLACED

# the bump map with a VDD bump added 10 um above the keep-out
set root [file normalize [file join [file dirname [info script]] .. ..]]
set channel [open [file join $root flow sfe bumps.csv] r]
set bumps [read $channel]
close $channel
set ::env(TOP_BUMPS) [file join $root build sfe check_faults_bumps.csv]
set channel [open $::env(TOP_BUMPS) w]
puts -nonewline $channel $bumps
puts $channel [format "VDD,%.3f,%.3f" [expr {double($centre_x) / $dbu}] [expr {double($keepout_top) / $dbu + 18}]]
close $channel
