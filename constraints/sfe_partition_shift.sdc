# scan shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test controls
# shift mode holds test mode and the scan enable on
set_case_analysis 1 [get_ports {test_mode scan_en}]

# drivers and loads
set port_driver BUFx4_ASAP7_75t_R
set_driving_cell -lib_cell $port_driver -pin Y [get_ports {rst_n bus_* drain_ready bist_run test_mode scan_en scan_in[*]}]
if {![info exists ::env(SDC_VIEW)]} {
  set_driving_cell -lib_cell $port_driver -pin Y [get_ports clk]
}
set_load 5 [all_outputs]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the SRAM has only a typical view, so it carries twice the derate at every corner
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
# the functional split of 40% outside and 60% inside holds at the shift period too
set outside_max [expr {0.40 * 10000}]

# broadcast bus
set_input_delay {*}$outside -max $outside_max [get_ports {bus_valid bus_kind[*] bus_index[*] bus_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {bus_valid bus_kind[*] bus_index[*] bus_data[*]}]
set_output_delay {*}$outside -max $outside_max [get_ports bus_credit]
set_output_delay {*}$outside -min 0 [get_ports bus_credit]

# drain
set_output_delay {*}$outside -max $outside_max [get_ports {drain_valid drain_reply drain_consumer[*] drain_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {drain_valid drain_reply drain_consumer[*] drain_data[*]}]
set_input_delay {*}$outside -max $outside_max [get_ports drain_ready]
set_input_delay {*}$outside -min 0 [get_ports drain_ready]

# reset and bist
set_input_delay {*}$outside -max $outside_max [get_ports {rst_n bist_run}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n bist_run}]
set_output_delay {*}$outside -max $outside_max [get_ports {bist_done bist_fail}]
set_output_delay {*}$outside -min 0 [get_ports {bist_done bist_fail}]

# scan
set_input_delay {*}$outside -max $outside_max [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay {*}$outside -max $outside_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
