source $::env(SCRIPTS_DIR)/load.tcl

# POST-ROUTE REPAIR WITH NEW CELLS (second of two sessions)
# eco_insert.tcl placed the new and changed cells, routed their nets
# globally and removed their old wires. The detailed router keeps every
# other wire and routes those nets; the fillers go back after it.
source flow/buxton_pmb/eco_common.tcl
load_design ${pmb_eco_stem}_placed.odb 5_route.sdc
set block [ord::get_db_block]
set start [clock seconds]

set nets {}
set lst [open $::env(RESULTS_DIR)/${pmb_eco_stem}_nets.txt]
foreach name [split [string trim [read $lst]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 790 "net $name of the repair is not in the database"
  }
  lappend nets $net
}
close $lst
set unrouted [llength [lmap net $nets { if {[$net getWire] ne "NULL"} continue; set net }]]
utl::info FLW 791 "[llength $nets] nets of the repair, $unrouted without wires"

# The same arguments as the flow's detailed route.
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc $::env(REPORTS_DIR)/${pmb_eco_stem}_drc.rpt
detailed_route -output_drc $drc -verbose 1 {*}$arguments

# The router writes one marker block for each violation left.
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
  utl::error FLW 792 "$violations routing violations after the repair's detailed route ($drc)"
}
if {![design_is_routed]} {
  utl::error FLW 793 "unrouted nets after the repair's detailed route"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
utl::info FLW 794 "repair routed in [expr {[clock seconds] - $start}] s"

write_db $::env(RESULTS_DIR)/${pmb_eco_stem}_routed.odb
