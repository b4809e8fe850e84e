package require sha256

lassign $argv action directory stage previous config variables settings
set files [lrange $argv 7 end]
set stamp [file join $directory $stage.sha256]
set next [file join $directory $stage.next]

# the digest is taken before the build and kept only once the build has passed
if {$action eq "stamp"} {
  file rename -force $next $stamp
  exit 0
}

proc read_file {path} {
  set channel [open $path r]
  fconfigure $channel -translation binary
  set text [read $channel]
  close $channel
  return $text
}

# stage settings from the config
set lines {}
set pending ""
foreach line [split [read_file $config] \n] {
  set line "$pending$line"
  if {[string index $line end] eq "\\"} {
    set pending "[string range $line 0 end-1] "
    continue
  }
  set pending ""
  if {![regexp {^\s*(?:export\s+)?([A-Za-z_0-9]+)\s*[:?+]?=} $line -> name]} {
    continue
  }
  foreach pattern $variables {
    if {[string match $pattern $name]} {
      lappend lines $line
      break
    }
  }
}

set content "stage $stage\nsettings $settings\n[join $lines \n]\n"
if {$previous ne ""} {
  append content "after [string trim [read_file [file join $directory $previous.sha256]]]\n"
}
foreach path $files {
  append content "file $path [sha2::sha256 -hex [read_file $path]]\n"
}
set digest [sha2::sha256 -hex $content]

if {[file exists $stamp] && [string trim [read_file $stamp]] eq $digest} {
  puts "$stage: inputs unchanged"
  exit 0
}
file mkdir $directory
set channel [open $next w]
puts $channel $digest
close $channel
puts "$stage: inputs changed, rebuilding"
exit 1
