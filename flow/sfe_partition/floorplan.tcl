source [file join [file dirname [info script]] .. lib floorplan.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set sram [[ord::get_db] findMaster fakeram_256x128]
set sram_width [ord::dbu_to_microns [$sram getWidth]]
# place_macro puts the SRAM pins on M4 tracks, so aim half a track low to keep the SRAMs inside the core
set sram_y [expr {$core_top - [ord::dbu_to_microns [$sram getHeight]] - 0.024}]

# sram columns against the north edge
# each channel holds two banks' write and read registers and their read mux, about a fifth of the logic
set channel_width 20.0
set bank0 [place_sram *bank0_sram* $core_left $sram_y MY]
set bank1 [place_sram *bank1_sram* [expr {$core_left + $sram_width + $channel_width}] $sram_y R0]
set bitmap [place_sram *bitmap_sram* [lindex [macro_box $bank1] 2] $sram_y MY]
set bank3 [place_sram *bank3_sram* [expr {$core_right - $sram_width}] $sram_y R0]
set bank2 [place_sram *bank2_sram* [expr {$core_right - 2 * $sram_width - $channel_width}] $sram_y MY]

# pins on the south edge
# the bus enters below the centre logic, and each half of the drain leaves below its channel
set drain_data [port_names {drain_data[*]}]
set west_pins [concat [port_names {scan_in[0] scan_out[0] drain_valid drain_reply drain_ready drain_consumer[*]}] \
  [lrange $drain_data 0 63]]
set east_pins [concat [lrange $drain_data 64 end] [port_names {scan_in[3] scan_out[3]}]]
set centre_pins [port_names {scan_in[1] scan_out[1] test_mode scan_en rst_n bist_run bus_valid bus_kind[*] bus_index[*]
  bus_data[*] bus_credit bist_done bist_fail scan_in[2] scan_out[2]}]
set centre_pins [linsert $centre_pins [expr {[llength $centre_pins] / 2}] clk]

set bitmap_box [macro_box $bitmap]
set bank2_box [macro_box $bank2]
place_edge_pins $west_pins M5 bottom [expr {$core_left + 2.0}] [expr {[lindex $bitmap_box 0] - 2.0}]
place_edge_pins $centre_pins M5 bottom [expr {[lindex $bitmap_box 2] + 2.0}] [expr {[lindex $bank2_box 0] - 2.0}]
place_edge_pins $east_pins M5 bottom [expr {[lindex $bank2_box 0] + 2.0}] [expr {$core_right - 2.0}]

foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$term getName] has no place"
  }
  foreach pin [$term getBPins] {
    $pin setPlacementStatus FIRM
  }
}
