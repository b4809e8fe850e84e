# core clock

create_clock -name clk -period 941.176 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test clock

create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 28 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# functional mode

if {![info exists ::env(SDC_SCAN_FREE)]} {
  # test_mode and scan_en are held low by the system in functional use.
  # the flow leaves them free, so that the scan nets are buffered and shift paths get hold repair.
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# on-chip variation

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ingress

set ingress [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$outside -max 380 $ingress
set_input_delay {*}$outside -min 0 $ingress
set_output_delay {*}$outside -max 380 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# egress

set egress [get_ports {m_axis*_tdata[*] m_axis*_tuser[*] m_axis*_tvalid}]
set_output_delay {*}$outside -max 470 $egress
set_output_delay {*}$outside -min 0 $egress
set_input_delay {*}$outside -max 470 [get_ports {m_axis*_tready}]
set_input_delay {*}$outside -min 0 [get_ports {m_axis*_tready}]

# core reset

# rst_n reaches only the asynchronous clears of the reset synchronizers, whose release is retimed by two stages.
# bound its assertion to one clock period from the pin, against the ideal clock rather than the registers'
# mean arrival, and skip removal, which the synchronizers make harmless.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay 941.176 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# test access port
# the tester launches tms and tdi on the falling edge of tck and allows 4 ns of board and tester skew,
# so they arrive 20 to 24 ns after the rising edge and leave 16 ns inside for the setup of the TAP.
# tdo leaves on the falling edge and is sampled on the next rising edge, so half of that 20 ns window
# goes to the board and tester and half to the clock tree and output path inside.

set tap_outside [at_mean_arrival tck]
set_input_delay {*}$tap_outside -max 24000 [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -min 20000 [get_ports {tms tdi}]
set_output_delay {*}$tap_outside -max 10000 [get_ports tdo]
set_output_delay {*}$tap_outside -min 0 [get_ports tdo]

set_input_delay -clock tck 0 [get_ports trst_n]
# trst_n clears the TAP asynchronously and is released while tms is high, which keeps the TAP in its reset state.
# bound its assertion to a quarter of the tck period and skip removal.
set_max_delay 10000 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# clock domain crossings
# the BIST run bit crosses from tck to clk through a two-stage synchronizer, and the BIST status word
# crosses back as one register qualified by a synchronized done, so neither path needs a cycle relation.
# bound each wire to one clk period, so a value settles before the next edge samples it, and skip hold.
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# scan

set_output_delay {*}$outside 0 [get_ports {scan_out[*]}]
# scan_out is observed only while scan_en is high, which the shift mode times at 10 ns.
set_false_path -to [get_ports {scan_out[*]}]
if {[info exists ::env(SDC_SCAN_FREE)]} {
  set_input_delay {*}$outside 0 [get_ports {scan_in[*]}]
  # the flow gives the scan inputs ten cycles for setup, since they shift at 10 ns, which the shift mode signs off,
  # and keeps their hold check on the launching edge
  set_multicycle_path -setup 10 -from [get_ports {scan_in[*]}]
  set_multicycle_path -hold 9 -from [get_ports {scan_in[*]}]
} else {
  # the scan inputs are tied low outside shift.
  set_case_analysis 0 [get_ports {scan_in[*]}]
}
