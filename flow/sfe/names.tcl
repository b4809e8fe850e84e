source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL

set folder $::env(ECO_DIR)
read_db $folder/8_hold.odb
set block [ord::get_db_block]

source $::env(TOP_NET_NAMES)
set renamed [rename_instance_nets $block]
puts "names: $renamed nets renamed"

foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    error "names: net [$net getName] still shares its name with an instance"
  }
}

write_db $folder/8_names.odb
write_def $folder/8_names.def
write_verilog $folder/8_names.v -remove_cells [find_physical_only_masters]
