source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL

set folder $::env(ECO_DIR)
read_db $folder/7_eco.odb
set block [ord::get_db_block]

# nets named after their instance
# the scripted clock distribution names each buffer's output net after the buffer, which Verilog
# forbids in one module, so those nets take a suffix before the netlist is written
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  if {[$block findNet ${name}_net] ne "NULL"} {
    error "names: ${name}_net exists already"
  }
  $net rename ${name}_net
  incr renamed
}
puts "names: $renamed nets renamed"

foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    error "names: net [$net getName] still shares its name with an instance"
  }
}

write_db $folder/8_names.odb
write_def $folder/8_names.def
write_verilog $folder/8_names.v -remove_cells [find_physical_only_masters]
