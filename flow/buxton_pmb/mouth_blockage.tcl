# MOUTH OF THE ARRAY GAP
# The node banks' and the constant store's wiring runs west through the
# 24 um gap above the tile array and turns south into the hub at the
# array's north-west corner, since M1 to M6 are closed over the tiles.
# Run 029's placement put about 10% more cell area there than run 027's
# (the output unit's input register and the add unit among it), and its
# first global route overflowed at that corner (839, at x 120 to 126 um,
# y 186 to 217 um). A partial placement blockage holds the cell density
# there down during global placement, so that the corner's tracks stay for
# the wiring that passes it; it is removed after global placement
# (output_release.tcl), so that repair and legalization treat the corner
# as any other. On run 029's floorplan, 25% over x -15 to +35 um of the
# array's west edge left the first route 1,399,547 um of wire after 25 of
# its 30 extra rounds; 10% over -20 to +45 um left 1,077,775 um after 9
# (runs/031_gap_mouth.rst).
source flow/buxton_pmb/geometry.tcl

set mouth_density 10.0                  ;# percent of the sites that cells may take
set mouth_x0 [expr {$array_x0 - 20.0}]
set mouth_x1 [expr {$array_x0 + 45.0}]
set mouth_y0 [expr {$array_y0 + $array_h - 16.0}]
set mouth_y1 $north_y0

set mouth [odb::dbBlockage_create $block \
  [expr {round($mouth_x0 * $dbu)}] [expr {round($mouth_y0 * $dbu)}] \
  [expr {round($mouth_x1 * $dbu)}] [expr {round($mouth_y1 * $dbu)}]]
$mouth setMaxDensity $mouth_density
utl::info FLW 840 [format "array gap mouth: cells at most %.0f%% of x %.3f to %.3f um, y %.3f to %.3f um during global placement" \
  $mouth_density $mouth_x0 $mouth_x1 $mouth_y0 $mouth_y1]
