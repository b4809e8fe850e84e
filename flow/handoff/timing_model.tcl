source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
read_db $::env(HANDOFF_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl

read_spef $::env(HANDOFF_SPEF)

# constraints
# the view's SDC is the functional mode's without driving cells, because write_timing_model counts
# the clock port's driving cell into every arc

set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner $::env(HANDOFF_LIBERTY)
