source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(PMB_STAGE)
load_design $stage.odb $stage.sdc

# Sign-off's functional mode holds scan_en low, which the flow leaves free.
set_case_analysis 0 [get_ports scan_en]

# PARASITICS
# Clocks are ideal until the tree is built. Before routing, clock wires are
# estimated on M5 as in the flow. The stock final report reads the SPEF
# once, and reading it for each corner gives the fast corner its own.
if {![string match 3_* $stage]} {
  set_propagated_clock [all_clocks]
}
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set parasitics extracted
} elseif {[string match 5_* $stage]} {
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics placement
}

set report [open $::env(REPORTS_DIR)/${stage}_timing.rpt w]

# SUMMARY
puts $report "stage $stage, $parasitics parasitics"
puts $report "setup_wns_slow_ps [format %.1f [sta::worst_slack -max -corner slow]]"
puts $report "setup_tns_slow_ps [format %.1f [sta::total_negative_slack -max -corner slow]]"
puts $report "setup_wns_fast_ps [format %.1f [sta::worst_slack -max -corner fast]]"
puts $report "hold_wns_slow_ps [format %.1f [sta::worst_slack -min -corner slow]]"
puts $report "hold_wns_fast_ps [format %.1f [sta::worst_slack -min -corner fast]]"
puts $report "hold_tns_fast_ps [format %.1f [sta::total_negative_slack -min -corner fast]]"
foreach {name delay corner} {setup max slow hold min fast} {
  set failing 0
  foreach path [find_timing_paths -path_delay $delay -corner $corner -slack_max 0 \
                  -group_path_count 100000 -endpoint_path_count 1] {
    incr failing
  }
  puts $report "${name}_failing_endpoints_$corner $failing"
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} continue
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {^(hold|clkbuf|clkload)} [$inst getName]]} {
      incr buffers
    }
  }
}
puts $report [format "core_um2 %.0f" $core_area]
puts $report [format "cells %d cell_um2 %.0f macro_um2 %.0f" $cells $cell_area $macro_area]
puts $report [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $report "clock_and_hold_cells $buffers"
close $report

# CLOCK ARRIVALS
# The tile's view carries its own insertion delay, so the top's tree is
# balanced when a tile pin's arrival plus that delay meets the registers.
set file $::env(REPORTS_DIR)/${stage}_timing.rpt
if {![string match 3_* $stage]} {
  foreach corner {slow fast} {
    report_clock_skew -scenes $corner -include_internal_latency >> $file
    report_clock_latency -scenes $corner -include_internal_latency >> $file
  }
}

# PATHS
report_checks -path_delay max -corner slow -group_path_count 10 -format end >> $file
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $file
report_checks -path_delay min -corner fast -group_path_count 10 -format end >> $file
report_checks -path_delay min -corner fast -group_path_count 2 -fields {fanout cap slew} -digits 1 >> $file
