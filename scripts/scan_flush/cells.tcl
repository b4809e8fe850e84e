set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set output $::env(SCAN_FLUSH_LIBRARY)

# standard cells from liberty
foreach library [lsort [glob $libraries/asap7sc7p5t_*_{LVT,RVT,SLVT}_TT_nldm_2*.lib*]] {
  yosys read_liberty -ignore_miss_func $library
}
yosys write_verilog -noattr $output.cells.v

# the sram as a black box
yosys design -reset
yosys read_liberty -lib $libraries/fakeram_256x128.lib
yosys write_verilog -noattr -blackboxes $output.macros.v

set merged [open $output w]
foreach part {cells macros} {
  set channel [open $output.$part.v]
  puts $merged [read $channel]
  close $channel
  file delete $output.$part.v
}
close $merged
