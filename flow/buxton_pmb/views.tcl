source $::env(SCRIPTS_DIR)/load.tcl

# DESIGN
# The routed database is read without 6_final.sdc, whose driving cells on
# every input no later SDC could take back.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# CONSTRAINTS
# The functional SDC is read without set_driving_cell, which
# write_timing_model would count into every arc from the clock port.
set ::env(PMB_SCAN_FREE) 1
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(PMB_FLOW_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

read_spef $::env(RESULTS_DIR)/6_final.spef
set_clock_latency -source 0 [all_clocks]

# VIEWS
# CORNERS names a single corner in this session.
set corner $::env(CORNERS)
write_timing_model -library_name buxton_pmb_$corner $::env(PMB_VIEWS)/buxton_pmb_$corner.lib
# Each input pin takes the cells' slew limit, so that the chip bounds the
# slew at the block's pins (flow/common/view_slew_limit.tcl).
source flow/common/view_slew_limit.tcl
set flavour [dict get {slow SS typical TT fast FF} $corner]
pmb_view_slew_limit $::env(PMB_VIEWS)/buxton_pmb_$corner.lib \
  [pmb_cell_slew_limit $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${flavour}_nldm_220122.lib.gz]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(PMB_VIEWS)/buxton_pmb.lef
}
