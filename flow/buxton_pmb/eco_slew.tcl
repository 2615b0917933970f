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
# the M9 patches move no signal pin), places the new cells and routes their
# nets globally; eco_slew_route.tcl routes in detail, in a session of its
# own.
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

puts $report "runtime_s [expr {[clock seconds] - $start}]"
close $report

set lst [open $::env(RESULTS_DIR)/5_7_eco_nets.txt w]
puts $lst [join [dict keys $nets] \n]
close $lst
write_db $::env(RESULTS_DIR)/5_7_eco_placed.odb
