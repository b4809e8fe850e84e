set database $::env(IR_DATABASE)
set output $::env(IR_OUTPUT)
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $output

# typical corner
foreach library [lsort [glob $libraries/asap7sc7p5t_*_{LVT,RVT,SLVT}_TT_nldm_2*.lib*]] {
  read_liberty $library
}
read_liberty $libraries/fakeram_256x128.lib
read_db $database
create_clock -name clk -period 941.176 [get_ports clk]
set_power_activity -input -activity 0.5

# the kit gives M8 and M9 no resistance, which stops the solver
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $output/$net.voltage.csv
}
write_def $output/../layout.def
