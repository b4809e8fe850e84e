# usage: tclsh rtl_files.tcl DIRECTORY
# prints the RTL files under sfe, one module per file, with sfe_partition left out as a hardened block

lassign $argv directory
set pending sfe
set found {}

while {[llength $pending]} {
  set pending [lassign $pending module]
  set path [file join $directory $module.sv]
  if {$module in $found || $module eq "sfe_partition" || ![file exists $path]} {
    continue
  }
  lappend found $module
  set channel [open $path r]
  set text [read $channel]
  close $channel
  foreach {match name} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:#\s*\(|[A-Za-z_][A-Za-z0-9_]*\s*\()} $text] {
    lappend pending $name
  }
}

puts [join [lmap module [lsort $found] {file join $directory $module.sv}]]
