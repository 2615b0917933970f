source flow/pmb_tile/corner_libs.tcl

# DESIGN
read_db $::env(TILE_DB)
set ::clock_tree_built $::env(TILE_CLOCK_BUILT)
read_sdc $::env(TILE_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# REPORTS
set report [open $::env(TILE_REPORT) w]
puts $report "design $::env(TILE_DB)"
puts $report "sdc $::env(TILE_SDC)"
puts $report "corner $::env(TILE_CORNER)"
foreach {label side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  puts $report [format "%s_wns_ps %.1f" $label $worst]
  puts $report [format "%s_tns_ps %.1f" $label $total]
}
close $report

report_checks -path_delay max -group_path_count 10 -format end >> $::env(TILE_REPORT)
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $::env(TILE_REPORT)
report_checks -path_delay min -group_path_count 10 -format end >> $::env(TILE_REPORT)
report_checks -path_delay min -digits 1 >> $::env(TILE_REPORT)
