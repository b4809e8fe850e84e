# nets named after their instance
# the scripted clock distribution names each buffer's output net after the buffer. Verilog forbids that in one
# module, and a SPEF reader takes such a net's nodes for the buffer's pins and drops their parasitics, so
# those nets take a suffix before any netlist or SPEF is written.
proc rename_instance_nets {block} {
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
  return $renamed
}
