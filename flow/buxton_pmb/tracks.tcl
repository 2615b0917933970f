# PLATFORM TRACKS
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# M7 RESERVATION
# The chip's NoC links cross this block on M7, and every third M7 track over
# the whole die stays free of every shape for them. Reserved tracks sit at
# die x + 0.016 + k * 0.192 um. The track grid keeps only the other two
# tracks of each group of three, so routing and pin access never reach a
# reserved one. scripts/check_m7_tracks holds the layout to the same rule.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
set pitch [$layer getPitchX]
set offset [expr {[$block getDbUnitsPerMicron] * 16 / 1000}]

odb::dbTrackGrid_destroy [$block findTrackGrid $layer]
set grid [odb::dbTrackGrid_create $block $layer]
foreach phase {1 2} {
  set origin [expr {[$die xMin] + $offset + $phase * $pitch}]
  set count [expr {([$die xMax] - $origin) / (3 * $pitch) + 1}]
  $grid addGridPatternX $origin $count [expr {3 * $pitch}]
}
set count [expr {([$die yMax] - [$die yMin] - $offset) / $pitch + 1}]
$grid addGridPatternY [expr {[$die yMin] + $offset}] $count $pitch
