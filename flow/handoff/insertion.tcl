# clock insertion at the registers inside the partitions
# A partition's registers lie at its clock pin's arrival plus the clock tree path of its timing view at the
# corner of the session.

proc view_clock_tree {library pin type} {
  set channel [open $library r]
  set text [read $channel]
  close $channel
  set number {"([0-9.]+)"}
  set pattern "pin\\(\"$pin\"\\).*?timing_type : $type;\\s*cell_rise\\(scalar\\) \\\u007b\\s*values\\($number\\);\\s*\\\u007d\\s*cell_fall\\(scalar\\) \\\u007b\\s*values\\($number\\)"
  if {![regexp $pattern $text -> rise fall]} {
    error "insertion: no $type on $pin in $library"
  }
  return [list $rise $fall]
}

# earliest and latest arrival of each edge at the partitions' registers, as {min_rise max_rise min_fall max_fall},
# or an empty list where the clock reaches no partition
proc block_register_arrivals {clock} {
  set corner [string map {typ typical} $::env(CORNERS)]
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "sfe_partition"} {
      continue
    }
    set views $::env(PARTITION_VIEWS)
    set pin [get_pins -quiet [$inst getName]/clk]
    if {$pin eq "" || [lsearch -exact [lmap item [get_property $pin clocks] {get_name $item}] $clock] < 0} {
      continue
    }
    set library $views/[$master getName]_$corner.lib
    lassign [view_clock_tree $library clk min_clock_tree_path] min_rise min_fall
    lassign [view_clock_tree $library clk max_clock_tree_path] max_rise max_fall
    set values [list \
      [expr {[get_property $pin arrival_min_rise] + $min_rise}] [expr {[get_property $pin arrival_max_rise] + $max_rise}] \
      [expr {[get_property $pin arrival_min_fall] + $min_fall}] [expr {[get_property $pin arrival_max_fall] + $max_fall}]]
    if {![llength $arrivals]} {
      set arrivals $values
    } else {
      set arrivals [lmap old $arrivals new $values function {min max min max} {expr "${function}(\$old, \$new)"}]
    }
  }
  return $arrivals
}

# clock pins of the registers of a clock edge, outside the partitions. all_registers also returns a
# partition's clock pin, since the partition's view has timing checks against it.
proc register_clock_pins {clock edge} {
  set pins {}
  foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
    if {[get_property [$pin instance] ref_name] ne "sfe_partition"} {
      lappend pins $pin
    }
  }
  return $pins
}
