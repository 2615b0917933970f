source flow/pmb_tile/corner_libs.tcl

# DESIGN
read_db $::env(TILE_DB)
source $platform/setRC.tcl

# CONSTRAINTS
# The ports get no driving cell here: write_timing_model would count the
# clock port's driver into every arc, and the top drives the tile itself.
# scan_en stays free, so that the view also has the shift arcs.
set ::env(PMB_SCAN_FREE) 1
set ::clock_tree_built $::env(TILE_CLOCK_BUILT)
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(TILE_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# PARASITICS
set spef [file rootname $::env(TILE_DB)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model -library_name pmb_tile_$::env(TILE_CORNER) \
  $::env(TILE_VIEWS)/pmb_tile_$::env(TILE_CORNER).lib
# Each input pin takes the cells' slew limit, which the top's repair and its
# sign-off then hold at the tile's pins (flow/common/view_slew_limit.tcl).
source flow/common/view_slew_limit.tcl
pmb_view_slew_limit $::env(TILE_VIEWS)/pmb_tile_$::env(TILE_CORNER).lib \
  [pmb_cell_slew_limit $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${flavour}_nldm_220122.lib.gz]
write_abstract_lef -bloat_occupied_layers $::env(TILE_VIEWS)/pmb_tile.lef
# Each input pin's setup and hold figure, timed again with the SDC's derates
# and written as a table over the clock's and the pin's slew
# (flow/common/view_constraints.tcl). This changes the session's timing, so
# it comes last.
source flow/common/view_constraints.tcl
pmb_view_constraints $::env(TILE_VIEWS)/pmb_tile_$::env(TILE_CORNER).lib $::env(TILE_SDC) core_clk \
  {10 60} {5 20 40 80 160 320}
