source $::env(SCRIPTS_DIR)/load.tcl

# POST-ROUTE REPAIR WITH NEW CELLS AND RAIL JUMPERS (first of two sessions)
# Run 017 ended the threshold swaps (eco.tcl) with setup met and, at
# sign-off, hold -33.7 ps at FF (34 functional and 38 shift endpoints, scan
# and data inputs of u_mul_head and u_sched), 33 slew pins at SS (80 loads
# of one select net, net14920, and the input of one lockup-latch clock
# buffer at the end of a 290 um wire), one register clock pin at 151.5 ps
# of slew at TT (a register of u_mul_head hung on a net that feeds leaf
# buffers) and two port registers 52.97 ps before the mean at SS. None of
# these can be mended by swapping a threshold: they need cells added or
# moved. This session adds and places them on the swapped database and
# routes the touched nets globally; eco_route.tcl routes them in detail.
#
# Order: the clock edits first, since they move arrivals; then slew and
# capacitance; then hold, which is timed on the moved clocks.
source flow/buxton_pmb/eco_common.tcl
load_design ${pmb_eco_stem}_swap.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/${pmb_eco_stem}_insert.rpt w]
set start [clock seconds]

# PARASITICS
# The SPEF that eco.tcl extracted from the routed wires. The swaps moved no
# pin, so it holds for the swapped database. Nets that the repair changes
# get the placement estimate from here on.
set spef $::env(OBJECTS_DIR)/$pmb_eco_stem.spef
if {![file exists $spef]} {
  utl::error FLW 780 "$spef is missing: eco.tcl writes it"
}
# The placement estimate comes first, so that the nets that the repair
# creates or changes are estimated from their placement; the SPEF then
# replaces it on every net that it holds.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
pmb_summary $report before

# The placement as routed, to find every cell that the repair adds, resizes
# or moves.
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers

# 0. RAIL JUMPERS (rail_jumpers.tcl): the VSS rail along the tiles' south
# halo edge, fed only between the tiles, is joined to the next VSS rail.
source flow/buxton_pmb/rail_jumpers.tcl
pmb_rail_jumpers $report

global_route -start_incremental

# A clock buffer or inverter that drives something: the tree's dummy
# loads (clkload*, inverters with a free output) do not count.
proc pmb_clock_buffer {inst} {
  set master [[$inst getMaster] getName]
  if {!([string match BUF* $master] || [string match CKINV* $master] || [string match INV* $master])} {
    return 0
  }
  foreach it [$inst getITerms] {
    if {[$it isOutputSignal] && [$it getNet] ne "NULL" && [llength [[$it getNet] getITerms]] > 1} {
      return 1
    }
  }
  return 0
}

# A point on the L from (x0, y0) to (x1, y1), first along x, then along y,
# at the given fraction of its length.
proc pmb_on_l {x0 y0 x1 y1 fraction} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set along [expr {$length * $fraction}]
  if {$along <= abs($x1 - $x0)} {
    return [list [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $along}] $y0]
  }
  return [list $x1 [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - abs($x1 - $x0))}]]
}

# The point nearest the middle of that L that lies 3 um or more outside
# every macro, so that legalisation need not carry a buffer across one.
proc pmb_free_midpoint {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set margin [expr {3 * [$block getDbUnitsPerMicron]}]
  foreach fraction {0.5 0.45 0.55 0.4 0.6 0.35 0.65 0.3 0.7 0.25 0.75 0.2 0.8} {
    lassign [pmb_on_l $x0 $y0 $x1 $y1 $fraction] x y
    set free 1
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin &&
          $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
        set free 0
        break
      }
    }
    if {$free} {
      return [list $x $y]
    }
  }
  return [pmb_on_l $x0 $y0 $x1 $y1 0.5]
}

# A buffer of the tree itself, one that drives more than one load; the
# single-load buffers that this stage adds in front of a register, a tile
# pin or a latch buffer are not.
proc pmb_tree_buffer {inst} {
  if {![pmb_clock_buffer $inst]} {
    return 0
  }
  foreach it [$inst getITerms] {
    if {[$it isOutputSignal] && [$it getNet] ne "NULL" && [llength [[$it getNet] getITerms]] > 2} {
      return 1
    }
  }
  return 0
}

# 1. REGISTER CLOCK PINS ON NETS THAT FEED CLOCK BUFFERS
# A register on a net that also drives the tree's own buffers sees that
# net's long wire: u_mul_head.up_n[2] sat 80 um from the buffer that drives nine
# leaves (151.5 ps of slew at TT in run 017). Such a pin moves to the
# nearest leaf net, one whose driver feeds registers only. Both nets are
# ungated (buffers alone lead up to the clock port), so the register keeps
# its clock.
set leaves {}
set trunks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![pmb_clock_buffer [$driver getInst]]} continue
  set buffers 0
  set registers {}
  foreach sink [$net getITerms] {
    if {[$sink isOutputSignal]} continue
    set master [[$sink getInst] getMaster]
    if {[pmb_tree_buffer [$sink getInst]]} {
      incr buffers
    } elseif {[[$sink getMTerm] getName] eq "CLK" && [string match *DF* [$master getName]]} {
      lappend registers $sink
    }
  }
  if {![pmb_ungated $net]} continue
  if {$buffers && [llength $registers]} {
    lappend trunks [list $net $registers]
  } elseif {!$buffers && [llength $registers]} {
    lappend leaves [list $net {*}[[$driver getInst] getLocation]]
  }
}
set moved_pins 0
foreach trunk $trunks {
  lassign $trunk net registers
  foreach sink $registers {
    lassign [[$sink getInst] getLocation] x y
    set best ""
    foreach leaf $leaves {
      lassign $leaf leaf_net leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $leaf_net]
      }
    }
    if {$best eq ""} {
      utl::error FLW 781 "no leaf net for [[$sink getInst] getName]"
    }
    lassign $best distance leaf_net
    puts $report [format "clock pin %s/CLK: %s -> %s (leaf driver %.1f um away)" \
      [[$sink getInst] getName] [$net getName] [$leaf_net getName] [expr {$distance / double($dbu)}]]
    $sink disconnect
    $sink connect $leaf_net
    incr moved_pins
  }
}
utl::info FLW 782 "$moved_pins register clock pins moved from trunk nets to leaf nets"

# After an edit outside the repair commands the estimator refuses repair
# with EST-0104 (inconsistent parasitics state). A new placement estimate
# clears it; the SPEF is then read again for the nets that it still fits.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# 2. LONG WIRES BETWEEN TWO CLOCK BUFFERS
# The lockup-latch clocks are taken from a tap beside the tree and run to a
# buffer beside the latches: in run 017 one such wire ran 290 um with 390.7
# ps of slew at its end. A net from one clock buffer to one other, with
# more than 250 ps of slew at its load at the slow corner, gets a buffer
# midway along its L (first along x, then y; the nearest point to the
# middle that is clear of the macros), legalised later.
set split_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![pmb_clock_buffer [$driver getInst]]} continue
  set sinks [lmap it [$net getITerms] { if {[$it isOutputSignal]} continue; set it }]
  if {[llength $sinks] != 1 || ![pmb_clock_buffer [[lindex $sinks 0] getInst]]} continue
  set load_pin "[[[lindex $sinks 0] getInst] getName]/[[[lindex $sinks 0] getMTerm] getName]"
  set slew [get_property [get_pins $load_pin] slew_max]
  if {$slew <= 250} continue
  lassign [[$driver getInst] getLocation] x0 y0
  lassign [[[lindex $sinks 0] getInst] getLocation] x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  lassign [pmb_free_midpoint $x0 $y0 $x1 $y1] px py
  puts $report [format "clock net %s: %.1f um from %s to %s, %.1f ps of slew: buffer at (%.1f, %.1f)" \
    [$net getName] [expr {$length / double($dbu)}] [[$driver getInst] getName] $load_pin $slew \
    [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_R -load_pins [get_pins $load_pin] \
    -location [list [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]] \
    -buffer_name clkbuf_eco_split_$split_nets -net_name clknet_eco_split_$split_nets
  incr split_nets
}
utl::info FLW 783 "$split_nets long clock nets between two buffers split"

# 2b. TILE CLOCK PINS
# The tile was closed with a BUFx2 driving its clock port. In run 017
# u_tile_4 and u_tile_5 took their clock from one leaf net on the array's
# north edge, up to 146 um from their pins on the tiles' south edges, with
# 280 ps of slew at SS (the other six tiles 28 to 76 ps), and flat timing
# lost 14 ps of setup inside u_tile_4 against the tile alone. A tile clock
# pin with more than 100 ps of slew at the slow corner gets a BUFx12 of its
# own just outside the tile beside the pin, and another near the middle of
# the L from the net's driver when that is more than 100 um away.
# The pins are chosen first: a buffer on one tile's pin changes the net's
# estimate and with it the slew at the other tiles on the same net.
set tile_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "pmb_tile"} continue
  set slew [get_property [get_pins [$inst getName]/core_clk] slew_max]
  if {$slew > 100} {
    lappend tile_pins [list $inst $slew]
  }
}
set tile_buffers 0
foreach entry $tile_pins {
  lassign $entry inst slew
  set iterm [$inst findITerm core_clk]
  set pin [get_pins [$inst getName]/core_clk]
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  lassign [$iterm getAvgXY] ok px py
  if {!$ok} {
    utl::error FLW 787 "no pin shape for [$inst getName]/core_clk"
  }
  # Just outside the tile edge nearest the pin, clear of its 2 um halo.
  set box [$inst getBBox]
  set gap [expr {3 * $dbu}]
  set sides [list \
    [list [expr {$px - [$box xMin]}] [expr {[$box xMin] - $gap}] $py] \
    [list [expr {[$box xMax] - $px}] [expr {[$box xMax] + $gap}] $py] \
    [list [expr {$py - [$box yMin]}] $px [expr {[$box yMin] - $gap}]] \
    [list [expr {[$box yMax] - $py}] $px [expr {[$box yMax] + $gap}]]]
  lassign [lindex [lsort -integer -index 0 $sides] 0] - bx by
  set name clkbuf_eco_tile_$tile_buffers
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_R -load_pins $pin \
    -location [list [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}]] \
    -buffer_name $name -net_name clknet_eco_tile_$tile_buffers
  puts $report [format "tile clock pin %s/core_clk: %.1f ps of slew, buffer %s at (%.1f, %.1f)" \
    [$inst getName] $slew [[[[$iterm getNet] getFirstOutput] getInst] getName] \
    [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}]]
  lassign [[$driver getInst] getLocation] dx dy
  set length [expr {abs($bx - $dx) + abs($by - $dy)}]
  if {$length > 100 * $dbu} {
    lassign [pmb_free_midpoint $dx $dy $bx $by] mx my
    # insert_buffer appends a number to the name that it is given, so the
    # new buffer is found as the driver of the tile's clock pin.
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_R -load_pins [get_pins [$buffer getName]/A] \
      -location [list [expr {$mx / double($dbu)}] [expr {$my / double($dbu)}]] \
      -buffer_name ${name}_mid -net_name clknet_eco_tile_${tile_buffers}_mid
    puts $report [format "  %.1f um from %s: buffer %s at (%.1f, %.1f)" [expr {$length / double($dbu)}] \
      [[$driver getInst] getName] [[[[[$buffer findITerm A] getNet] getFirstOutput] getInst] getName] \
      [expr {$mx / double($dbu)}] [expr {$my / double($dbu)}]]
  }
  incr tile_buffers
}
utl::info FLW 788 "$tile_buffers tile clock pins given a buffer"

# 3. PORT REGISTERS BEFORE THE MEAN
# Sign-off holds every register on a port path within 50 ps of the mean
# clock arrival of all such registers, at each corner against that corner's
# own mean. The registers are those at the far end of every timed path from
# a data input port and at the near end of every path to a data output port
# or a scan output, and the reset synchroniser's first stage, whose path
# from rst_n the functional mode bounds with a maximum delay. The scan
# inputs, which reach every scan flop while the flow leaves scan_en free,
# are left out, since sign-off's functional mode holds scan_en low.
#
# Much of a register's offset from the mean lies in clock wires, whose
# delay is the same at every corner, while a buffer's delay at FF is about
# half of its delay at SS; so the offsets are read at both corners, the
# late arrival at the slow corner and the early arrival at the fast one. A
# register more than 35 ps before one corner's mean and before the other
# corner's mean too gets a BUFx2 on its clock pin (on the tree stage's
# estimate one such buffer added up to 45 ps at SS, so a register that is
# not early at the other corner is left as it is). The means are read again with the new buffers in place, and
# each pass adds one more buffer in front of every register that is still
# more than 35 ps early, until none is left or after five passes. A later
# buffer goes between the earlier one and the register, beside the
# register, so a register's buffers form a chain there.
set port_registers {}
set port_pins {}
set data_inputs [get_ports {s_axis_* m_axis_tready rst_n}]
set data_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser* scan_out*}]
foreach end [find_timing_paths -from $data_inputs -path_delay max -corner slow \
               -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $end endpoint]
  lappend port_pins $pin
}
foreach end [find_timing_paths -to $data_outputs -path_delay max -corner slow \
               -group_path_count 100000 -endpoint_path_count 8 -unique_paths_to_endpoint] {
  lappend port_pins [get_property $end startpoint]
}
foreach pin $port_pins {
  if {[$pin is_top_level_port]} continue
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock] || ![string match *DF* [[$inst getMaster] getName]]} continue
  dict set port_registers [$inst getName]/CLK 1
}
if {![dict size $port_registers]} {
  utl::error FLW 784 "no port registers found"
}

# Each port register's clock pin with its late arrival at the slow corner
# and its early arrival at the fast one, and the two means.
proc pmb_port_arrivals {port_registers} {
  set arrivals {}
  dict for {pin -} $port_registers {
    set clock_pin [get_pins $pin]
    lappend arrivals [list $pin [get_property $clock_pin arrival_max_rise] [get_property $clock_pin arrival_min_rise]]
  }
  set count [llength $arrivals]
  set slow_mean [expr {[tcl::mathop::+ {*}[lmap a $arrivals {lindex $a 1}]] / $count}]
  set fast_mean [expr {[tcl::mathop::+ {*}[lmap a $arrivals {lindex $a 2}]] / $count}]
  return [list $arrivals $slow_mean $fast_mean]
}

# The spread of the port registers about the means, for the report.
proc pmb_port_spread {report label arrivals slow_mean fast_mean} {
  set slow [lsort -real [lmap a $arrivals {expr {[lindex $a 1] - $slow_mean}}]]
  set fast [lsort -real [lmap a $arrivals {expr {[lindex $a 2] - $fast_mean}}]]
  set over 0
  foreach a $arrivals {
    if {abs([lindex $a 1] - $slow_mean) > 40 || abs([lindex $a 2] - $fast_mean) > 40} {
      incr over
    }
  }
  puts $report [format "%s port registers %d: slow mean %.1f ps, %+.1f to %+.1f; fast mean %.1f ps, %+.1f to %+.1f; %d over 40 ps at either corner" \
    $label [llength $arrivals] $slow_mean [lindex $slow 0] [lindex $slow end] $fast_mean [lindex $fast 0] [lindex $fast end] $over]
  flush $report
}

set early_limit 35
set delayed 0
set delayed_registers {}
for {set pass 1} {$pass <= 5} {incr pass} {
  lassign [pmb_port_arrivals $port_registers] arrivals slow_mean fast_mean
  pmb_port_spread $report "pass $pass:" $arrivals $slow_mean $fast_mean
  set early {}
  foreach a $arrivals {
    lassign $a pin slow fast
    if {($slow < $slow_mean - $early_limit && $fast < $fast_mean) ||
        ($fast < $fast_mean - $early_limit && $slow < $slow_mean)} {
      lappend early $a
    }
  }
  if {![llength $early]} break
  foreach a $early {
    lassign $a pin slow fast
    set name clkbuf_eco_skew_$delayed
    puts $report [format "port register %s at %+.1f ps (slow) and %+.1f ps (fast) from the means: delay buffer %s" \
      $pin [expr {$slow - $slow_mean}] [expr {$fast - $fast_mean}] $name]
    lassign [[$block findInst [file dirname $pin]] getLocation] px py
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin] \
      -location [list [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]] \
      -buffer_name $name -net_name clknet_eco_skew_$delayed
    dict set delayed_registers $pin 1
    incr delayed
  }
  # The new nets from their placement, the rest from the SPEF again.
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
lassign [pmb_port_arrivals $port_registers] arrivals slow_mean fast_mean
pmb_port_spread $report "after the delay buffers:" $arrivals $slow_mean $fast_mean
utl::info FLW 785 "$delayed delay buffers on the clock pins of [dict size $delayed_registers] port registers"
set mean $slow_mean
set late {}
foreach a $arrivals {
  lassign $a pin slow fast
  if {$pmb_eco_round == 2 && ($slow > $slow_mean + 35 || $fast > $fast_mean + 35)} {
    lappend late $pin
  }
}

# In round 2, a register more than 35 ps after either corner's mean gets an
# earlier clock: the buffer that drives its clock pin goes to the next
# faster threshold variant with the same pins, which needs no new wire. A
# gate or a buffer that has none stays.
pmb_read_dont_use
set quickened {}
foreach pin $late {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  set driver [[[$iterm getNet] getFirstOutput] getInst]
  set faster [pmb_faster [$driver getMaster]]
  if {$faster eq "" || [dict exists $quickened [$driver getName]]} {
    puts $report [format "port register %s at %.1f ps after the mean: clock driver %s (%s) kept" $pin \
      [expr {[get_property [get_pins $pin] arrival_max_rise] - $mean}] [$driver getName] [[$driver getMaster] getName]]
    continue
  }
  puts $report [format "port register %s at %.1f ps after the mean: clock driver %s %s -> %s" $pin \
    [expr {[get_property [get_pins $pin] arrival_max_rise] - $mean}] [$driver getName] \
    [[$driver getMaster] getName] [$faster getName]]
  replace_cell [$driver getName] [$faster getName]
  dict set quickened [$driver getName] 1
}
utl::info FLW 789 "[dict size $quickened] clock drivers of late port registers swapped to a faster threshold"
# A swap made here is an edit outside the repair commands too: in run 025's
# round 2, two of them left the estimator in the state that refuses repair
# (EST-0104). The placement estimate is made again and the SPEF read again,
# as after the clock pin moves; a swap keeps the cell's pins, so the SPEF
# still fits the nets on them.
if {[dict size $quickened]} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# 4. SLEW AND CAPACITANCE
repair_design -slew_margin 10 -cap_margin 10
pmb_summary $report after_design

# 5. SETUP
# The clock edits move arrivals: the tile clock buffer left one path at
# -2.6 ps on this view in a trial. Setup is repaired before hold, with a
# margin (5 ps in round 1, 15 ps in round 2; hold 8 and 20 ps).
# Buffer removal is left out: on this routed database the incremental
# global router holds the nets' routes as read from the database's guides,
# and removing a buffer merges the routes of its two nets at the buffer's
# pin, where such a route need not end. In run 024 the first move of the
# setup repair stopped there with GRT-0703 (no segment connects to the pin
# position); without buffer removal the same database repaired to +5.3 ps.
repair_timing -setup -setup_margin $pmb_eco_setup_margin -max_utilization 90 -skip_buffer_removal
pmb_summary $report after_setup

# 6. HOLD
# The global-route hook bounds its hold repair (grt_repair.tcl) and leaves
# the rest here. Setup keeps its margin: a hold buffer that would break
# setup is not taken.
repair_timing -hold -hold_margin $pmb_eco_hold_margin -setup_margin 0 -max_utilization 90
pmb_summary $report after_hold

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

# The nets to route again: every net on a cell that is new, resized or
# moved, and every net whose pins changed.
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
foreach trunk $trunks {
  dict set nets [[lindex $trunk 0] getName] [lindex $trunk 0]
}
# Round 2's incremental route of round 1's database ended with congestion
# (GRT-0116) where round 1's did not; the detailed router takes the guides
# as they are, and any overflow is in the congestion report.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_$pmb_eco_stem.rpt
set destroyed 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 786 "[dict size $changed] cells added, resized or moved; wires of $destroyed nets removed for the detailed router"
puts $report "cells_changed [dict size $changed]"
puts $report "nets_rerouted [dict size $nets]"

pmb_summary $report after_legalisation
puts $report "runtime_s [expr {[clock seconds] - $start}]"
close $report

set lst [open $::env(RESULTS_DIR)/${pmb_eco_stem}_nets.txt w]
puts $lst [join [dict keys $nets] \n]
close $lst
write_db $::env(RESULTS_DIR)/${pmb_eco_stem}_placed.odb
