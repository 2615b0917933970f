# OUTPUT UNIT RELEASED
# The output unit's flops were fixed beside the east pins for global
# placement only (output_place.tcl).
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match u_stream_out.* [$inst getName]] || ![$inst isFixed]} continue
  $inst setPlacementStatus PLACED
  incr released
}
utl::info FLW 764 "output unit: $released flops released after global placement"

# ARRAY GAP MOUTH RELEASED
# The partial blockage of mouth_blockage.tcl stands for global placement
# only.
set mouths 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0.0 && [$blockage getInstance] eq "NULL"} {
    odb::dbBlockage_destroy $blockage
    incr mouths
  }
}
if {$mouths != 1} {
  utl::error FLW 841 "array gap mouth: $mouths partial blockages found after global placement, 1 expected"
}
utl::info FLW 842 "array gap mouth: partial blockage removed after global placement"
