source $::env(SCRIPTS_DIR)/load.tcl

# POST-ROUTE SLEW REPAIR, DETAILED ROUTE (second of two sessions)
# eco_slew.tcl placed the slew repair's cells and routed their nets
# globally. As in eco_route.tcl, every signal wire is removed and the whole
# design is routed again from its guides with the flow's settings, in a
# fresh session. Routing only the repair's nets stopped in run 028's first
# try on DRT-1231 (a pin without an access point in the first pass's
# window, on a net that the repair had not touched), as in run 025; a whole
# route that followed in the same session stalled at 394 violations, 244 of
# them against VDD and VSS on M2 and M3, over 60 passes, where every whole
# route in a session of its own (eco_route.tcl) had ended clean.
source flow/buxton_pmb/eco_common.tcl
load_design 5_7_eco_placed.odb 5_route.sdc
set block [ord::get_db_block]
set start [clock seconds]

set lst [open $::env(RESULTS_DIR)/5_7_eco_nets.txt]
set count 0
foreach name [split [string trim [read $lst]] \n] {
  if {[$block findNet $name] eq "NULL"} {
    utl::error FLW 820 "net $name of the slew repair is not in the database"
  }
  incr count
}
close $lst
utl::info FLW 821 "$count nets of the slew repair"

set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
utl::info FLW 822 "wires of $removed signal nets removed; every signal net is routed again from its guides"

set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc $::env(REPORTS_DIR)/5_7_eco_slew_drc.rpt
file delete -force $drc
detailed_route -output_drc $drc -verbose 1 {*}$arguments

set violations 0
if {[file exists $drc]} {
  set f [open $drc]
  foreach line [split [read $f] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $f
}
if {$violations} {
  utl::error FLW 823 "$violations routing violations after the slew repair's detailed route ($drc)"
}
if {![design_is_routed]} {
  utl::error FLW 824 "unrouted nets after the slew repair's detailed route"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_7_eco_slew_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
utl::info FLW 825 "slew repair routed in [expr {[clock seconds] - $start}] s"

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
