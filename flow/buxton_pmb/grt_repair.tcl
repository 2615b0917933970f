# REPAIR ON THE ROUTER'S PARASITICS
# Sourced by grt_post.tcl after grt_balance.tcl, in the global-route session,
# so that repair times the routes on which the clock taps were chosen.
# After a netlist edit made outside the repair commands the estimator refuses
# repair with EST-0104 (inconsistent parasitics state), also after a second
# estimate from the router or a second full route (run 015). A placement
# estimate followed by the router's clears that state and keeps the route
# (tried on the tile's database: repair_design then runs).
estimate_parasitics -placement
estimate_parasitics -global_routing

proc pmb_grt_report {when} {
  puts "$when:"
  report_worst_slack -max
  report_worst_slack -min
  puts [format "slew violations %d, capacitance violations %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Legalize what a repair added and route the nets that it touched.
proc pmb_grt_legalize {name} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_$name.rpt
  estimate_parasitics -global_routing
}

pmb_grt_report "Before repair"

repair_design_helper
pmb_grt_legalize repair_design
repair_timing_helper -setup
pmb_grt_legalize repair_setup
pmb_grt_report "After setup repair"

# Run 015's hold repair spent over 1,000 of its 2,530 iterations (about two
# hours in all) on one scan input that it could not mend; the bound keeps
# the stage inside a session. What is left is reported and goes to the
# post-route repair.
repair_timing_helper -hold -max_iterations 800
pmb_grt_legalize repair_hold
pmb_grt_report "After hold repair"

# Hold buffers and the incremental route lengthen some wires: run 015 ended
# with a 901 ps wire and 2 ns of slew on a write-data net after its last
# route. Slew and capacitance are repaired once more, then setup, within a
# bound.
repair_design_helper
pmb_grt_legalize repair_design_2
repair_timing_helper -setup -max_iterations 400
pmb_grt_legalize repair_setup_2

check_placement -verbose
pmb_grt_report "After repair"
