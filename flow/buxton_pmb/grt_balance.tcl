# CLOCK BALANCE ON THE ROUTER'S PARASITICS (POST_GLOBAL_ROUTE_TCL)
# The tree is built, and the SRAM taps chosen, on clock wires estimated as
# straight M5. M1 to M6 are closed over the tiles and M7 runs north-south
# only, so a tree net whose pins lie on two sides of a tile is routed round
# it: in run 014 such nets came out up to three times their bounding box,
# with 310 ps of slew at the next buffers, the SRAM clocks spread from 563.6
# to 868.5 ps against a target of 550.3 ps, and the port registers from
# 601.5 to 938.2 ps. Here, on the router's parasitics, each SRAM whose clock
# is more than 25 ps off its target tries the two nearest-estimated other
# taps, each routed incrementally and timed, and keeps the best. Repair
# follows in a session of its own (grt_repair.tcl), since the estimator
# refuses repair in a session whose netlist was edited outside the repair
# commands (EST-0104).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

proc pmb_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# As in post_cts.tcl: a net is ungated when buffers alone lead from it up to
# the clock port.
proc pmb_ungated {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr {$net ne "NULL"}]
}

# Target: 60 ps before the mean arrival of the flops on ungated leaves, as
# at the tree stage.
set arrivals {}
set taps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_* $name] || [string match clkbuf_sram_* $name] || [string match clkbuf_lockup_* $name]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL" || ![pmb_ungated $input]} continue
  lappend taps [list $input {*}[$inst getLocation] [pmb_arrival [$inst getName]/A]]
  foreach sink [$output getITerms] {
    if {[[$sink getMTerm] getName] eq "CLK" && [string match *DF* [[[$sink getInst] getMaster] getName]]} {
      lappend arrivals [pmb_arrival [[$sink getInst] getName]/CLK]
    }
  }
}
if {![llength $arrivals]} {
  utl::error FLW 761 "no ungated register leaf of the clock tree found"
}
set register_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set sram_target [expr {$register_arrival - 60}]
utl::info FLW 762 [format "global route: ungated flops %d, mean clock arrival %.1f ps, SRAM target %.1f ps" \
  [llength $arrivals] $register_arrival $sram_target]

# Two buffers and the wire between them on M5 (Elmore, ps), as in
# post_cts.tcl; only differences between candidates are used here.
proc pmb_tap_estimate {distance} {
  set microns [expr {$distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [expr {0.0017 * $microns * $microns + 0.05 * $microns}]
}

proc pmb_connect_tap {near net x y} {
  global_route -start_incremental
  set input [$near findITerm A]
  $input disconnect
  $input connect $net
  $near setLocation $x $y
  global_route -end_incremental
  estimate_parasitics -global_routing
}

set tap_reach [expr {200 * $dbu}]
set moved 0
for {set count 0} {[$block findInst clkbuf_sram_$count] ne "NULL"} {incr count} {
  set far [$block findInst clkbuf_sram_$count]
  set near [$block findInst clkbuf_sram_tap_$count]
  set sink [lindex [lmap it [[[$far findITerm Y] getNet] getITerms] {
    if {[$it getInst] eq $far} continue
    set it
  }] 0]
  set pin "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
  set arrival [pmb_arrival $pin]
  set error [expr {$arrival - $sram_target}]
  if {abs($error) <= 25} {
    utl::info FLW 763 [format "SRAM %s: %.1f ps, %+.1f ps from target, kept" $pin $arrival $error]
    continue
  }
  lassign [$far getLocation] far_x far_y
  lassign [$near getLocation] near_x near_y
  set near_net [[$near findITerm A] getNet]
  set near_arrival [pmb_arrival [$near getName]/A]
  set near_estimate [pmb_tap_estimate [expr {abs($near_x - $far_x) + abs($near_y - $far_y)}]]
  set best [list [expr {abs($error)}] $near_net $near_x $near_y]
  set ranked {}
  foreach tap $taps {
    lassign $tap tap_net tap_x tap_y tap_arrival
    if {$tap_net eq $near_net} continue
    set distance [expr {abs($tap_x - $far_x) + abs($tap_y - $far_y)}]
    if {$distance > $tap_reach} continue
    set estimate [expr {$arrival + $tap_arrival - $near_arrival + [pmb_tap_estimate $distance] - $near_estimate}]
    lappend ranked [list [expr {abs($estimate - $sram_target)}] $tap_net $tap_x $tap_y]
  }
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 1] {
    lassign $candidate estimate_error tap_net tap_x tap_y
    pmb_connect_tap $near $tap_net $tap_x $tap_y
    set candidate_error [expr {abs([pmb_arrival $pin] - $sram_target)}]
    if {$candidate_error < [lindex $best 0]} {
      set best [list $candidate_error $tap_net $tap_x $tap_y]
    }
  }
  lassign $best best_error tap_net tap_x tap_y
  if {[[$near findITerm A] getNet] ne $tap_net} {
    pmb_connect_tap $near $tap_net $tap_x $tap_y
  }
  if {$tap_net ne $near_net} {
    incr moved
  }
  utl::info FLW 763 [format "SRAM %s: %.1f ps, %+.1f ps from target, now %.1f ps" \
    $pin $arrival $error [pmb_arrival $pin]]
}
utl::info FLW 764 "moved $moved SRAM clock taps"

# The moved tap buffers stand on their new tap's buffer until legalized.
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
