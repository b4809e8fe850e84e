# hold margin at partition inputs
# A partition's fast view holds each input's hold check as one value without the derates, which flat timing
# applies along the partition's clock tree and input path. The partitions' clock pins get ECO_PARTITION_HOLD_MARGIN
# more hold uncertainty, so that the closing ECO's hold repair, recovery and swaps keep that margin at every load
# on a partition pin. A pin's uncertainty replaces its clock's, so the clock's own values are read from the constraints.
set channel [open $::env(CTS_SDC)]
set constraints [read $channel]
close $channel
foreach check {setup hold} {
  if {![regexp "\nset_clock_uncertainty -$check (\\S+) \\\[get_clocks clk\\\]" $constraints -> uncertainty]} {
    error "$::env(CTS_SDC) gives clk no $check uncertainty"
  }
  set clock_uncertainty($check) $uncertainty
}
set partition_clocks [get_pins partition*/clk]
if {[llength $partition_clocks] != 8} {
  error "[llength $partition_clocks] partition clock pins, not 8"
}
set_clock_uncertainty -setup $clock_uncertainty(setup) $partition_clocks
set_clock_uncertainty -hold [expr {$clock_uncertainty(hold) + $::env(ECO_PARTITION_HOLD_MARGIN)}] $partition_clocks
puts "partition clock pins at $clock_uncertainty(setup) ps setup and [expr {$clock_uncertainty(hold) + $::env(ECO_PARTITION_HOLD_MARGIN)}] ps hold uncertainty"
