source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# the routed database is extracted in a session of its own, because extraction drops the router's
# min-area patches from the wires, which the ECO's route would then have to make again everywhere
set output $::env(ECO_DIR)
file mkdir $output
read_db $::env(ECO_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TOP_NET_NAMES)
puts "eco extract: [rename_instance_nets [ord::get_db_block]] nets renamed"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $output/7_eco_source.spef
