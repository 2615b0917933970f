# Cases of pmb_view_constraints (flow/common/view_constraints.tcl) on the
# placed tile at the slow corner, for make view-constraint-faults:
# - clean: the tile's SDC and the view as write_timing_model wrote it;
# - exception: CASE_SDC adds a multicycle path to the tile's SDC;
# - tamper: one setup figure of the written view is changed to 999 ps
#   before the proc times the pins again.
source flow/pmb_tile/corner_libs.tcl
read_db $::env(TILE_DB)
source $platform/setRC.tcl
set ::env(PMB_SCAN_FREE) 1
set ::clock_tree_built 0
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(CASE_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
set view $::env(CASE_DIR)/pmb_tile_slow.lib
write_timing_model -library_name pmb_tile_slow $view
if {$::env(CASE) eq "tamper"} {
  set stream [open $view]
  set text [read $stream]
  close $stream
  set pattern {timing_type : setup_rising;\n(\s*)rise_constraint\(scalar\) \{\n(\s*)values\("[-0-9.]+"\);}
  set replacement "timing_type : setup_rising;\n\\1rise_constraint(scalar) \{\n\\2values(\"999.0\");"
  if {![regsub $pattern $text $replacement text]} { error "view_constraints_case: no setup figure to change" }
  set stream [open $view w]
  puts -nonewline $stream $text
  close $stream
}
source flow/common/view_constraints.tcl
pmb_view_constraints $view $::env(CASE_SDC) core_clk {10 60} {5 20 40 80 160 320}
