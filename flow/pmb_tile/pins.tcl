set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# EDGE ORDER
proc lane_order {side} {
  set prefix [expr {$side eq "west" ? "up" : "dn"}]
  set scan [expr {$side eq "west" ? "scan_in" : "scan_out"}]
  set names [list "${scan}\[0\]" ${prefix}_valid ${prefix}_first]
  foreach lane {b n t} {
    for {set bit 0} {$bit < 32} {incr bit} {
      lappend names "${prefix}_${lane}\[$bit\]"
    }
  }
  lappend names ${prefix}_a_valid
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend names "${prefix}_a\[$bit\]"
  }
  lappend names "${scan}\[1\]"
  return $names
}

set west [lane_order west]
set east [lane_order east]

# Every port must be on the lists, so that none is left to the pin placer.
set listed [concat $west $east core_clk rst_n scan_en]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $listed} {
    utl::error FLW 701 "port [$bterm getName] has no place in the pin plan"
  }
}
foreach name $listed {
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 702 "pin plan names $name, which the netlist lacks"
  }
}

# WEST AND EAST
# Each dn_* bit sits at the height of its up_* bit, so that a word leaves one
# tile level with the next tile's input across the channel, also in the
# mirrored top row. M4 tracks lie at 0.012 + 0.048 k, and pins are ten apart.
set pitch 0.48
set count [llength $west]
set track [expr {round(($die_height - ($count - 1) * $pitch) / 2.0 / 0.048)}]
set first_y [expr {0.012 + 0.048 * $track}]

for {set index 0} {$index < $count} {incr index} {
  set y [expr {$first_y + $index * $pitch}]
  place_pin -pin_name [lindex $west $index] -layer M4 -location [list 0 $y] \
    -pin_size {0.24 0.024} -force_to_die_boundary
  place_pin -pin_name [lindex $east $index] -layer M4 -location [list $die_width $y] \
    -pin_size {0.24 0.024} -force_to_die_boundary
}

# SOUTH
# Clock in the middle of the edge, reset and scan enable 2.4 um either side.
# M5 tracks lie at 0.012 + 0.048 k.
set middle_x [expr {0.012 + 0.048 * round($die_width / 2.0 / 0.048)}]
place_pin -pin_name core_clk -layer M5 -location [list $middle_x 0] \
  -pin_size {0.024 0.24} -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$middle_x - 2.4}] 0] \
  -pin_size {0.024 0.24} -force_to_die_boundary
place_pin -pin_name scan_en -layer M5 -location [list [expr {$middle_x + 2.4}] 0] \
  -pin_size {0.024 0.24} -force_to_die_boundary
