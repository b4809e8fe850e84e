# supplies

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine

define_pdn_grid -name spine -voltage_domains CORE
add_pdn_stripe -grid spine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_connect -grid spine -layers {M1 M2}
add_pdn_connect -grid spine -layers {M2 M5}
add_pdn_connect -grid spine -layers {M5 M8}

# mesh
# M8 and M9 run at a 10 um pitch over the whole die. M9 is set from the bump map, so that under every
# 16 um pad two straps of the pad's own net lie 2.5 um and 7.5 um from its centre.

set channel [open $::env(TOP_BUMPS) r]
foreach line [split [read $channel] \n] {
  if {[string match VDD,* $line]} {
    lassign [split $line ,] net bump_x bump_y
    break
  }
}
close $channel
if {![info exists bump_x]} {
  error "no VDD bump in $::env(TOP_BUMPS)"
}
set offset [expr {fmod(fmod($bump_x - 2.5, 10) + 10, 10)}]

add_pdn_stripe -grid spine -layer M8 -width 1.6 -spacing 3.4 -pitch 10 -offset 0 -starts_with POWER \
  -extend_to_boundary -allow_out_of_core
add_pdn_stripe -grid spine -layer M9 -width 1.6 -spacing 3.4 -pitch 10 -offset $offset -starts_with POWER \
  -extend_to_boundary -allow_out_of_core
add_pdn_connect -grid spine -layers {M8 M9} -cut_pitch 0.114

# partitions

define_pdn_grid -name partition -macro -cells sfe_partition -voltage_domains CORE
add_pdn_connect -grid partition -layers {M7 M8}
