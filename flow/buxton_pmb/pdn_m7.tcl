# M7 VIA LANDINGS
# pdngen centres a via column on the part of an M9 strap that crosses an M6
# strap or tile pin. Where a macro halo or a tile edge cuts that crossing
# short, the column can land on a reserved M7 track. Such a column (its M6
# to M7 and M7 to M8 vias) moves sideways to the nearest free track centre,
# at most 64 nm, which stays inside the M6 and M8 shapes that it joins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set group [expr {192 * $dbu / 1000}]
set track [expr {$group / 3}]
set reserved_x0 [expr {[[$block getDieArea] xMin] + 16 * $dbu / 1000}]

set moved 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} continue
      set params [$via getViaParams]
      if {[[$params getTopLayer] getName] ne "M7" && [[$params getBottomLayer] getName] ne "M7"} continue
      lassign [$box getViaXY] x y
      set phase [expr {($x - $reserved_x0) % $group}]
      if {$phase == $track || $phase == 2 * $track} continue
      set target [expr {$phase < 1.5 * $track ? $track : 2 * $track}]
      set shift [expr {$target - $phase}]
      odb::dbSBox_create $swire $via [expr {$x + $shift}] $y [$box getWireShapeType]
      odb::dbSBox_destroy $box
      incr moved
    }
  }
}
puts "Moved $moved M7 via landings onto free tracks."
