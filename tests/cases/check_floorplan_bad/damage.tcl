read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[string match *bank1_sram* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
  }
}

set pin [lindex [[$block findBTerm bus_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set die [$block getDieArea]
$pin setPlacementStatus PLACED
odb::dbBox_destroy $box
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M4] 0 [expr {[$die yMax] / 2}] 100 [expr {[$die yMax] / 2 + 24}]

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

write_db $::env(CHECK_DATABASE)
