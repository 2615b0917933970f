source $::env(SCRIPTS_DIR)/load.tcl

# POST-ROUTE SLEW REPAIR (after round 3 and the M9 patches)
# Round 2 repairs slew on round 1's extracted wires, but the nets that its
# own new cells drive are estimated from their placement until they are
# routed. In run 027 round 3's extraction of round 2's route found 18 input
# pins over the 320 ps limit at the slow corner, and sign-off found the same
# 18 (electrical, slew/func/SS): two loads of net25161 at 345.6 ps, a BUFx16f
# that round 2 added driving about 143 um of wire to them (340.4 ps at FF,
# so the wire's resistance, not the corner, sets it); one AO21x1 output
# with 79 um of wire (_41102_/C, 325.6 ps); and 15 scan-enable pins of an
# 84-load net at up to 322.2 ps. Round 3 only swaps thresholds and cannot
# mend them. This session repairs slew and capacitance on round 3's
# extraction, which still describes every signal wire (round 3's swaps and
# the M9 patches move no signal pin), places the new cells, and routes their
# nets in detail around the wires of every other net, so that the timing
# that round 3 closed stays as it was routed.
#
# The slew margin is 20%, against round 2's 10%: round 2's buffers were
# judged on their placement estimate and came out up to 8% over the limit
# once routed.
source flow/buxton_pmb/eco_common.tcl
load_design 5_6_m9.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/5_7_eco_slew.rpt w]
set start [clock seconds]

# PARASITICS
# Round 3's SPEF (eco.tcl with PMB_ECO_ROUND=3), extracted from round 2's
# routed database. This session does not extract: extraction drops the M9
# patches from the wires in memory (eco.tcl), and this session writes the
# database. The placement estimate comes first, so that the nets that the
# repair creates or changes are estimated from their placement. Both are
# read after the fillers are removed: an edit outside the repair commands
# between reading them and the repair leaves the estimator in the state that
# refuses repair (EST-0104, as in eco_insert.tcl).
set spef $::env(OBJECTS_DIR)/5_6_eco.spef
if {![file exists $spef]} {
  utl::error FLW 810 "$spef is missing: round 3's eco.tcl writes it"
}
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
remove_fillers
global_route -start_incremental
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
pmb_summary $report before

repair_design -slew_margin 20 -cap_margin 10
pmb_summary $report after_design

# LEGALISATION
# Only new and changed cells move: the rest stay where they were routed.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed $name]} continue
  if {[lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $placed $name] && [dict get $placed $name] eq $now} continue
  dict set changed $name 1
}
set nets {}
dict for {name -} $changed {
  foreach it [[$block findInst $name] getITerms] {
    set net [$it getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
  }
}
if {![dict size $changed]} {
  utl::error FLW 811 "the slew repair changed no cell; [sta::max_slew_violation_count] slew violations remain"
}
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_5_7_eco_slew.rpt
set destroyed 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 812 "[dict size $changed] cells added, resized or moved; wires of $destroyed nets removed"
puts $report "cells_changed [dict size $changed]"
puts $report "nets_rerouted [dict size $nets]"
pmb_summary $report after_legalisation
flush $report

# DETAILED ROUTE
# Only the repair's nets are routed; every other wire stays. The same
# arguments as the flow's detailed route. In that mode the router stopped
# once (run 025, DRT-1231, a pin with no access point in its first pass's
# window, on a net that the repair had not touched); then every signal
# wire is removed and the whole design is routed again from its guides, as
# eco_route.tcl does.
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc $::env(REPORTS_DIR)/5_7_eco_slew_drc.rpt
if {[catch {detailed_route -output_drc $drc -verbose 1 {*}$arguments} message]} {
  utl::warn FLW 816 "detailed route of the repair's nets stopped ($message); routing every signal net again"
  puts $report "partial_route_failed $message"
  set removed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  puts $report "full_route_nets $removed"
  flush $report
  file delete -force $drc
  detailed_route -output_drc $drc -verbose 1 {*}$arguments
}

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
  utl::error FLW 813 "$violations routing violations after the slew repair's detailed route ($drc)"
}
if {![design_is_routed]} {
  utl::error FLW 814 "unrouted nets after the slew repair's detailed route"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_7_eco_slew_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
puts $report "runtime_s [expr {[clock seconds] - $start}]"
close $report
utl::info FLW 815 "slew repair routed in [expr {[clock seconds] - $start}] s"

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
