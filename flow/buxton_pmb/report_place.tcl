source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# Sign-off's functional mode holds scan_en low, which the flow leaves free.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/3_place_timing.rpt w]

# SUMMARY
# Placement parasitics and an ideal clock.
puts $report "setup_wns_slow_ps [format %.1f [sta::worst_slack -max -corner slow]]"
puts $report "setup_tns_slow_ps [format %.1f [sta::total_negative_slack -max -corner slow]]"
puts $report "hold_wns_fast_ps [format %.1f [sta::worst_slack -min -corner fast]]"
set failing 0
foreach path [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  incr failing
}
puts $report "setup_failing_endpoints_slow $failing"

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts $report [format "core_um2 %.0f" $core_area]
puts $report [format "cells %d cell_um2 %.0f macro_um2 %.0f" $cells $cell_area $macro_area]
puts $report [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $report

# PATHS
set file $::env(REPORTS_DIR)/3_place_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -format end >> $file
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $file
