source flow/buxton_pmb/geometry.tcl

# Instances of one master whose names match pattern, keyed by the index
# that the pattern captures.
proc pmb_instances {master pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {[regexp $pattern [$inst getName] -> index]} {
      dict set found $index $inst
    }
  }
  if {[dict size $found] != $count} {
    error "expected $count instances of $master matching $pattern, found [dict size $found]"
  }
  return $found
}

# Lower-left corner on the 0.048 um grid of the M4 and M5 tracks, so that
# SRAM and tile pins land on the top's tracks.
proc pmb_place {inst x y orientation} {
  set x [expr {floor($x / 0.048 + 1e-6) * 0.048}]
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  # place_macro refuses a placed macro (overlap with itself).
  $inst setPlacementStatus NONE
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# TILE ARRAY
# The chain runs east along the bottom row and west along the top row, so
# head T0 and tail T7 both face the hub. The top row is mirrored to turn its
# up ports east and its down ports west.
#
# No plain channel may come out wider than the plan's 12 um: each tile is
# placed from its east neighbour's placed west edge (the core's east edge for
# the east column) and moved east a grid step at a time until the channel
# east of it, after place_macro's own snap of the mirrored row, is at most
# 12 um; the upper row is placed from the lower row's placed top edge and
# rounded down, so the channel between the rows is at most 12 um too.
proc pmb_place_within {inst x y orientation x_limit y_limit} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  for {set step 0} {$step < 4} {incr step} {
    pmb_place $inst $x $y $orientation
    set box [$inst getBBox]
    set x_short [expr {[$box xMax] / $dbu < $x_limit - 0.5 / $dbu}]
    set y_high [expr {[$box yMin] / $dbu > $y_limit + 0.5 / $dbu}]
    if {!$x_short && !$y_high} {
      return
    }
    if {$x_short} { set x [expr {$x + 0.048}] }
    if {$y_high} { set y [expr {$y - 0.048}] }
  }
  error "[$inst getName]: no place on the 0.048 um grid keeps its channels within the plan"
}

set tiles [pmb_instances pmb_tile {u_tile_(\d+)} 8]
set y_limit $array_y0
foreach row {0 1} {
  set x_limit [expr {$core_x1 - $east_channel}]
  set top 0.0
  foreach column {3 2 1 0} {
    set inst [dict get $tiles [expr {$row == 0 ? $column : 7 - $column}]]
    pmb_place_within $inst [expr {$x_limit - $tile_w}] $y_limit [expr {$row == 0 ? "R0" : "MY"}] $x_limit $y_limit
    set box [$inst getBBox]
    set x_limit [expr {[$box xMin] / $dbu - $tile_channel}]
    set top [expr {max($top, [$box yMax] / $dbu)}]
  }
  set y_limit [expr {$top + $tile_channel}]
}

# WORKING STORE
# A column on the west edge, pins turned east to the hub. Abutted macros
# leave the lowest read pin of the upper one closer than M4 spacing to the
# obstruction of the lower one, so the column has a small gap.
dict for {index inst} [pmb_instances fakeram7_64x256 {u_work_(\d+)} 4] {
  pmb_place $inst $work_x0 [expr {$core_y0 + $index * $work_pitch}] MY
}

# CONSTANT STORE
# North edge above the hub, pins east, each with its channel.
dict for {index inst} [pmb_instances fakeram7_256x256 {u_const_(\d+)} 3] {
  pmb_place $inst [expr {$const_x0 + $index * ($wide_w + $pin_channel)}] $north_y0 MY
}

# NODE BANKS
# North edge above the tile array, pins west towards the hub.
dict for {index inst} [pmb_instances fakeram7_256x256 {u_node_bank_(\d+)} 4] {
  set x [expr {$node_x0 + $pin_channel + $index * ($wide_w + $pin_channel)}]
  pmb_place $inst $x $north_y0 R0
}
