# REPAIR ON THE ROUTER'S PARASITICS
# Run as a session of its own after the global-route stage, whose hook
# (grt_balance.tcl) moved SRAM clock taps and register leaves on the
# router's parasitics: the estimator refuses repair in the session that
# edited the netlist (EST-0104). The design is routed again with the same
# settings, then slew, capacitance, setup and hold are repaired as the stock
# stage does without SKIP_INCREMENTAL_REPAIR, and the result replaces
# 5_1_grt.odb. Run 014 found setup 303.9 ps and hold 150.3 ps short on these
# parasitics with no repair at this stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source flow/buxton_pmb/grt_layers.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

pin_access
global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "Before repair:"
report_worst_slack -max
report_worst_slack -min
puts "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"

repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_design.rpt
estimate_parasitics -global_routing

repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_timing.rpt
estimate_parasitics -global_routing

check_placement -verbose
puts "After repair:"
report_worst_slack -max
report_worst_slack -min
puts "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
