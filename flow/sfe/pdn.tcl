# supplies

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# partition pins
# every signal pin of a partition is on M5 at its spine edge, so the x span of each is collected
# to keep the spine's M5 straps off the pins' tracks

set pin_spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    lappend pin_spans [list [$box xMin] [$box xMax]]
  }
}
set pin_spans [lsort -integer -index 0 $pin_spans]
if {![llength $pin_spans]} {
  error "pdn: no partition pins found"
}

proc strap_clear {spans centre half_width clearance} {
  foreach span $spans {
    lassign $span low high
    if {$low - $clearance < $centre + $half_width && $high + $clearance > $centre - $half_width} {
      return 0
    }
  }
  return 1
}

# spine rails and M5 straps
# the straps alternate VDD and VSS every 2.7 um. A strap whose place falls within 0.1 um of a pin is
# moved to the nearest clear place within 1.2 um, and one with no clear place is left out.

define_pdn_grid -name spine -voltage_domains CORE
add_pdn_stripe -grid spine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

set strap_width 0.12
set half_width [expr {round($strap_width / 2 * $dbu)}]
set clearance [expr {round(0.1 * $dbu)}]
set step [expr {round(0.024 * $dbu)}]
set moved 0
set dropped 0
set index 0
for {set nominal [expr {round(1.56 * $dbu)}]} {$nominal < [$die xMax] - round(0.5 * $dbu)} {incr nominal [expr {round(2.7 * $dbu)}]} {
  set net [expr {$index % 2 ? "VSS" : "VDD"}]
  incr index
  set centre ""
  for {set shift 0} {$shift <= round(1.2 * $dbu)} {incr shift $step} {
    foreach candidate [list [expr {$nominal - $shift}] [expr {$nominal + $shift}]] {
      if {$centre eq "" && [strap_clear $pin_spans $candidate $half_width $clearance]} {
        set centre $candidate
      }
    }
    if {$centre ne ""} {
      break
    }
  }
  if {$centre eq ""} {
    incr dropped
    continue
  }
  if {$centre != $nominal} {
    incr moved
  }
  add_pdn_stripe -grid spine -layer M5 -width $strap_width -pitch [expr {double([$die dx]) / $dbu}] \
    -offset [expr {double($centre - $half_width) / $dbu}] -number_of_straps 1 -nets $net
}
puts "pdn: [expr {$index - $dropped}] spine M5 straps, $moved moved off partition pins, $dropped left out"

# spine M6 and M7 straps
# the spine gets the partition's M6 and M7 straps, so that every via between M5 and M8 joins neighbouring
# layers. M6 starts 1.8 um inside the spine's south edge, clear of the pins' escapes.

add_pdn_stripe -grid spine -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 4.0
add_pdn_stripe -grid spine -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_connect -grid spine -layers {M1 M2}
add_pdn_connect -grid spine -layers {M2 M5}
add_pdn_connect -grid spine -layers {M5 M6}
# the stock via array on M6 to M7 puts cuts 34 nm apart where the rules want 45
add_pdn_connect -grid spine -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid spine -layers {M7 M8}

# mesh
# M8 and M9 run at a 5 um pitch over the whole die, which halves the mesh's resistance between bumps,
# since M9 has 0.4 ohm a square. M9 is set from the bump map, so that three straps of a pad's own net
# lie under every 16 um pad. Straps of 1.5 um keep the 1 um that the rules want between long edges.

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
set offset [expr {fmod(fmod($bump_x - 2.5, 5) + 5, 5)}]

add_pdn_stripe -grid spine -layer M8 -width 1.5 -spacing 1.0 -pitch 5 -offset 0 -starts_with POWER \
  -extend_to_boundary -allow_out_of_core
add_pdn_stripe -grid spine -layer M9 -width 1.5 -spacing 1.0 -pitch 5 -offset $offset -starts_with POWER \
  -extend_to_boundary -allow_out_of_core
add_pdn_connect -grid spine -layers {M8 M9} -cut_pitch 0.114

# partitions

define_pdn_grid -name partition -macro -cells sfe_partition -voltage_domains CORE
add_pdn_connect -grid partition -layers {M7 M8}
