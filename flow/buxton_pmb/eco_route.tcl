source $::env(SCRIPTS_DIR)/load.tcl

# POST-ROUTE REPAIR WITH NEW CELLS (second of two sessions)
# eco_insert.tcl placed the new and changed cells and routed their nets
# globally; the guides of every other net are the global route's. Every
# signal net is then routed again in detail from those guides, as in the
# flow's detailed route; the fillers go back after it.
#
# Up to run 024 the router kept every other wire and routed only the
# repair's nets. In that mode its first pass stopped in run 025 with
# DRT-1231 (u_mul_tail.product[236]$_DFF_P_/SE does not have access point).
# The router raises it when a pin's shape lies in its routing window but
# none of the pin's access points does. That pin's M2 shape runs from x
# 103.729 to 104.747 um and its one access point is at 104.733 um; if the
# first pass's windows are 7 gcells of 0.57 um from the origin, an edge
# falls at 103.74 um, between the two. The cell had not moved since the
# flow's detailed route, which had routed that pin; with the wires removed
# the router works as it did there. It costs about as long: the router's first
# passes covered the whole die in either mode (2 h 15 min for 85 nets in
# run 022, 2 h 31 min for the whole route in run 024).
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

set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
utl::info FLW 804 "wires of $removed signal nets removed; every signal net is routed again from its guides"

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
# The flow's detailed route checks antennas after routing; so does this one.
check_antennas -report_file $::env(REPORTS_DIR)/${pmb_eco_stem}_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
utl::info FLW 794 "repair routed in [expr {[clock seconds] - $start}] s"

write_db $::env(RESULTS_DIR)/${pmb_eco_stem}_routed.odb
