lassign $argv source target

proc slurp {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc spill {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc replace {text pattern replacement what} {
  if {![regsub -- $pattern $text $replacement text]} {
    error "the view has no $what to damage"
  }
  return $text
}

# lef of another width and without tdo

set lef [slurp $source/sfe.lef]
set lef [replace $lef {SIZE ([0-9.]+) BY} {SIZE 999.0 BY} "SIZE"]
set lef [replace $lef {\n  PIN tdo\n.*?\n  END tdo\n} "\n" "pin tdo"]
spill $target/sfe.lef $lef

# slow view with an unmarked clock, a latest insertion short of sta's and an ingress setup past its budget

set slow [slurp $source/sfe_slow.lib]
set slow [replace $slow {(pin\("clk"\) \{\n\s+direction : input;\n)\s+clock : true;\n} {\1} "clock attribute on clk"]
set slow [replace $slow {(pin\("clk"\).*?max_clock_tree_path;\s+cell_rise\(scalar\) \{\s+values\(")[^"]+(")} {\1900.0\2} "latest insertion of clk"]
set slow [replace $slow {(pin\("s_axis_tdata\[0\]"\).*?setup_rising;\s+rise_constraint\(scalar\) \{\s+values\(")[^"]+(")} {\1900.0\2} {setup arc of s_axis_tdata[0]}]
spill $target/sfe_slow.lib $slow

# a fast view that is the slow one, as several corners loaded in one session would give

spill $target/sfe_fast.lib [slurp $source/sfe_slow.lib]
file copy $source/sfe_typical.lib $target/sfe_typical.lib
