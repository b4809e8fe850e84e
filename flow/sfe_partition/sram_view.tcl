# the kit's view charges 2.86 mW for every clock edge, and sign-off adds each SRAM's
# own power per instance, so the copy keeps the timing and drops all power

lassign $argv source_lib target_lib

set input [open $source_lib r]
set text [read $input]
close $input

set output [open $target_lib w]
set depth 0
foreach line [split $text \n] {
  if {$depth == 0 && [regexp {^\s*internal_power\s*\(} $line]} {
    set depth 1
    incr depth [expr {[regexp -all {\{} $line] - 1}]
    incr depth [expr {-[regexp -all {\}} $line]}]
    continue
  }
  if {$depth > 0} {
    incr depth [regexp -all {\{} $line]
    incr depth [expr {-[regexp -all {\}} $line]}]
    continue
  }
  regsub {cell_leakage_power\s*:\s*[0-9.eE+-]+} $line {cell_leakage_power : 0} line
  puts $output $line
}
close $output
