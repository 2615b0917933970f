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
# follows on the same route (grt_repair.tcl, from grt_post.tcl).
#
# The incremental routes of this step allow congestion. In run 026 the
# initial route came out clean after 20 extra rounds, u_const_0's clock wire
# was routed as a staircase of 83 M4 and M5 pieces (+191.6 ps), and after
# its tap moved, the next incremental route (with nothing left to change)
# stopped with GRT-0116, before the chains that were to correct the move.
# The initial route's last overflow had been one gcell at the read-data
# pins of u_const_1 and u_const_2. What overflow the taps,
# gates and chains leave is cleared at the end of the step (CLEAN ROUTE).
# The incremental routes of grt_repair.tcl stay strict: the stage still
# stops with GRT-0116 on any overflow that is left after them, so that
# detailed routing starts from a clean global route.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc pmb_balance_route {name} {
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_balance_$name.rpt
}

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

# PORT REGISTER GROUPS
# Sign-off holds every register on a port path within 50 ps of the mean
# clock arrival of all such registers, at each corner. They are the
# registers at the far end of every timed path from a data input port and
# at the near end of every path to a data output port or a scan output: the
# input stream's registers in the trunk's west group and the output unit's
# in its south group. The trunk (post_cts.tcl) balances the groups on clock
# wires estimated as M5; on the router's parasitics the west group's wires
# are slower than that estimate and the south group's are not, so the two
# sets of port registers drift apart. Here each group's port registers are
# timed on the router's parasitics at the slow corner, and a group whose
# port registers lie more than 10 ps before those of the latest group gets
# pad buffers in front of its group buffer (the group buffer's cell, beside
# it), one at a time while the next brings it nearer. Groups
# with fewer than 20 port registers are not moved, nor set the target.
proc pmb_port_registers {} {
  set pins {}
  foreach end [find_timing_paths -from [get_ports {s_axis_* m_axis_tready}] -path_delay max -corner slow \
                 -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [get_property $end endpoint]
  }
  foreach end [find_timing_paths -to [get_ports {s_axis_tready m_axis_* scan_out*}] -path_delay max -corner slow \
                 -group_path_count 100000 -endpoint_path_count 8 -unique_paths_to_endpoint] {
    lappend pins [get_property $end startpoint]
  }
  set registers {}
  foreach pin $pins {
    if {[$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || ![string match *DF* [[$inst getMaster] getName]]} continue
    dict set registers [$inst getName]/CLK [$inst findITerm CLK]
  }
  return $registers
}

# The trunk group buffer above a clock pin, or "".
proc pmb_trunk_group_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [[$net getFirstOutput] getInst]
    if {[string match clkbuf_trunk_* [$driver getName]]} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

proc pmb_mean_of {pins} {
  return [expr {[tcl::mathop::+ {*}[lmap pin $pins {pmb_arrival $pin}]] / double([llength $pins])}]
}

proc pmb_group_port_means {groups} {
  set means {}
  dict for {group pins} $groups {
    dict set means $group [expr {[tcl::mathop::+ {*}[lmap pin $pins {pmb_arrival $pin}]] / double([llength $pins])}]
  }
  return $means
}

set port_registers [pmb_port_registers]
if {![dict size $port_registers]} {
  utl::error FLW 850 "no port registers found"
}
set port_groups {}
dict for {pin iterm} $port_registers {
  set group [pmb_trunk_group_of $iterm]
  if {$group ne ""} {
    dict lappend port_groups $group $pin
  }
}
dict for {group pins} $port_groups {
  if {[llength $pins] < 20} {
    dict unset port_groups $group
  }
}
if {[dict size $port_groups] < 1} {
  utl::error FLW 851 "no trunk group holds 20 port registers or more"
}
set port_means [pmb_group_port_means $port_groups]
set port_target [tcl::mathfunc::max {*}[dict values $port_means]]
set grt_pads 0
dict for {group mean} $port_means {
  set start $mean
  set step 20.0
  set pads_here 0
  set group_buffer [$block findInst $group]
  set pad_master [$group_buffer getMaster]
  while {$port_target - $mean > max(10.0, $step / 2)} {
    if {$pads_here == 6} {
      utl::error FLW 852 [format "%s: 6 pad buffers and its port registers still %.1f ps short" $group [expr {$port_target - $mean}]]
    }
    global_route -start_incremental
    set input [$group_buffer findITerm A]
    set net [$input getNet]
    set pad [odb::dbInst_create $block $pad_master clkbuf_pad_grt_$grt_pads]
    set pad_net [odb::dbNet_create $block clknet_pad_grt_$grt_pads]
    $pad_net setSigType CLOCK
    $pad setLocation {*}[$group_buffer getLocation]
    $pad setPlacementStatus PLACED
    $input disconnect
    [$pad findITerm A] connect $net
    [$pad findITerm Y] connect $pad_net
    $input connect $pad_net
    pmb_balance_route port_group
    estimate_parasitics -global_routing
    incr grt_pads
    incr pads_here
    set new [dict get [pmb_group_port_means [dict create $group [dict get $port_groups $group]]] $group]
    set step [expr {max(10.0, $new - $mean)}]
    set mean $new
  }
  utl::info FLW 853 [format "port registers under %s: %d, mean %.1f ps, with %d pad buffers %.1f ps (latest group %.1f ps)" \
    $group [llength [dict get $port_groups $group]] $start $pads_here $mean $port_target]
}
set port_mean [pmb_mean_of [dict keys $port_registers]]
set spread [lsort -real [lmap pin [dict keys $port_registers] {expr {[pmb_arrival $pin] - $port_mean}}]]
utl::info FLW 854 [format "port registers: %d, mean %.1f ps, %+.1f to %+.1f ps from it, %d pad buffers added" \
  [dict size $port_registers] $port_mean [lindex $spread 0] [lindex $spread end] $grt_pads]

# Target: 60 ps before the mean arrival of the flops on ungated leaves, as
# at the tree stage.
set arrivals {}
set ungated_flops {}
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
      lappend ungated_flops [[$sink getInst] getName]/CLK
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
  pmb_balance_route tap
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

# An SRAM that no tap within reach clocks late enough gets a chain of
# buffers in front of its tap buffer (below, with the clock gates'). In
# front of the buffer beside the SRAM, the first one would only trade its
# own delay for the lighter load that it puts on the long wire.
# Each entry: instance, pin, the clock pins it moves, their offset now, and
# the offset wanted.
set early {}
for {set count 0} {[$block findInst clkbuf_sram_$count] ne "NULL"} {incr count} {
  set far [$block findInst clkbuf_sram_$count]
  set sink [lindex [lmap it [[[$far findITerm Y] getNet] getITerms] {
    if {[$it getInst] eq $far} continue
    set it
  }] 0]
  set pin "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
  set offset [expr {[pmb_arrival $pin] - $register_arrival}]
  if {$offset < -60 - 25} {
    lappend early [list [$block findInst clkbuf_sram_tap_$count] A [list $pin] $offset -60]
  }
}

# CLOCK GATES
# The tree builder balances each gated tree on its own and hangs its clock
# gate on the register tree with no regard to the registers' arrival: in run
# 014 the 1,295 flops behind u_sched.u_addsub's gate were clocked at 330 ps
# and the ungated flops at 608 ps (FF, router's parasitics), which cost 1,527
# hold misses of up to 150 ps, and setup the other way. Each gate whose flops
# sit more than 25 ps from the ungated mean moves its clock input to the tap
# within 120 um whose estimate (its routed arrival and the difference of the
# two wires) brings them nearest that mean; what a later tap cannot add, a
# chain of buffers beside the gate adds, at the delay of one such buffer as
# timed on this design. The wires are short and a gate loads its tap with
# one pin, so all gates move on the estimate and are routed together.
proc pmb_gated_flops {net} {
  set pins {}
  if {$net eq "NULL"} {
    return $pins
  }
  foreach sink [$net getITerms] {
    if {[$sink isOutputSignal]} continue
    set inst [$sink getInst]
    set master [[$inst getMaster] getName]
    if {[string match *DF* $master] && [[$sink getMTerm] getName] eq "CLK"} {
      lappend pins [$inst getName]/CLK
    } elseif {([string match BUF* $master] || [string match INV* $master]) && [$inst findITerm Y] ne "NULL"} {
      lappend pins {*}[pmb_gated_flops [[$inst findITerm Y] getNet]]
    }
  }
  return $pins
}

proc pmb_mean {pins} {
  return [expr {[tcl::mathop::+ {*}[lmap pin $pins {pmb_arrival $pin}]] / double([llength $pins])}]
}

set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} continue
  set pins [pmb_gated_flops $gated]
  if {![llength $pins]} continue
  lappend gates [list $inst $pins]
}
set register_arrival [pmb_mean $ungated_flops]
set gate_reach [expr {120 * $dbu}]
set chain_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
if {$chain_master eq "NULL"} {
  utl::error FLW 769 "BUFx4f_ASAP7_75t_R not found"
}
set moves {}
foreach gate $gates {
  lassign $gate inst pins
  set offset [expr {[pmb_mean $pins] - $register_arrival}]
  if {abs($offset) <= 25} {
    utl::info FLW 771 [format "gate %s: %d flops %+.1f ps from the ungated mean, kept" [$inst getName] [llength $pins] $offset]
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] gate_x gate_y
  set gate_arrival [pmb_arrival [$inst getName]/CLK]
  lassign [[[$clock_net getFirstOutput] getInst] getLocation] driver_x driver_y
  set current_estimate [pmb_tap_estimate [expr {abs($driver_x - $gate_x) + abs($driver_y - $gate_y)}]]
  set best [list [expr {abs($offset)}] $clock_net $offset]
  foreach tap $taps {
    lassign $tap tap_net tap_x tap_y tap_arrival
    if {$tap_net eq $clock_net} continue
    set distance [expr {abs($tap_x - $gate_x) + abs($tap_y - $gate_y)}]
    if {$distance > $gate_reach} continue
    set estimate [expr {$offset + $tap_arrival - $gate_arrival + [pmb_tap_estimate $distance] - $current_estimate}]
    if {abs($estimate) < [lindex $best 0]} {
      set best [list [expr {abs($estimate)}] $tap_net $estimate]
    }
  }
  lappend moves [list $inst $pins $offset {*}[lrange $best 1 2]]
}

# Buffers in front of an input pin of an instance, beside the instance.
set ::pmb_chain_count 0
proc pmb_chain {inst pin count master} {
  global pmb_chain_count
  set block [ord::get_db_block]
  set input [$inst findITerm $pin]
  set net [$input getNet]
  $input disconnect
  lassign [$inst getLocation] x y
  for {set k 0} {$k < $count} {incr k} {
    set buffer [odb::dbInst_create $block $master clkbuf_delay_$pmb_chain_count]
    set next [odb::dbNet_create $block clknet_delay_$pmb_chain_count]
    incr pmb_chain_count
    $next setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    set net $next
  }
  $input connect $net
}

global_route -start_incremental
foreach move $moves {
  lassign $move inst pins offset net estimate
  if {[[$inst findITerm CLK] getNet] ne $net} {
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $net
  }
}
pmb_balance_route gates
estimate_parasitics -global_routing
set register_arrival [pmb_mean $ungated_flops]
foreach move $moves {
  lassign $move inst pins offset net estimate
  set now [expr {[pmb_mean $pins] - $register_arrival}]
  utl::info FLW 772 [format "gate %s: %d flops %+.1f ps from the ungated mean, tap estimate %+.1f ps, now %+.1f ps" \
    [$inst getName] [llength $pins] $offset $estimate $now]
  if {$now < -25} {
    lappend early [list $inst CLK $pins $now 0]
  }
}

# Chains for the SRAMs and gates that no tap within reach makes late
# enough. The first buffer of a chain adds less than the next ones, since
# it also lightens the load on the net in front of it, so a trial chain on
# the first of them is timed with one buffer and with two.
if {[llength $early]} {
  lassign [lindex $early 0] inst pin pins now
  set delays {}
  foreach k {1 2} {
    global_route -start_incremental
    pmb_chain $inst $pin 1 $chain_master
    pmb_balance_route chain_trial
    estimate_parasitics -global_routing
    lappend delays [expr {[pmb_mean $pins] - [pmb_mean $ungated_flops] - $now}]
  }
  lassign $delays first two
  set step [expr {$two - $first}]
  utl::info FLW 773 [format "in front of %s, one %s adds %.1f ps and two add %.1f ps" \
    [$inst getName] [$chain_master getName] $first $two]
  if {$first < 1 || $step < 5} {
    utl::error FLW 774 "a chain buffer adds too little: [format {%.1f and %.1f} $first $two] ps"
  }
  global_route -start_incremental
  foreach entry $early {
    lassign $entry inst pin pins now wanted
    if {$inst eq [lindex $early 0 0]} {
      set count [expr {int(round(($wanted - $now - $two) / $step))}]
    } else {
      set count [expr {1 + int(round(($wanted - $now - $first) / $step))}]
    }
    if {$count > 0} {
      pmb_chain $inst $pin $count $chain_master
    }
  }
  pmb_balance_route chains
  estimate_parasitics -global_routing
  set register_arrival [pmb_mean $ungated_flops]
  foreach entry $early {
    lassign $entry inst pin pins now wanted
    utl::info FLW 775 [format "%s: %+.1f ps from the ungated mean, %+.1f wanted, with its chain %+.1f ps" \
      [$inst getName] $now $wanted [expr {[pmb_mean $pins] - $register_arrival}]]
  }
}

# The moved tap buffers stand on their new tap's buffer until legalized.
global_route -start_incremental
detailed_placement
pmb_balance_route legalize
estimate_parasitics -global_routing

# CLEAN ROUTE
# An incremental route reroutes only the nets that changed, and in run 026
# (0df058d) the overflow that the balance left stopped the repair's first
# strict incremental route (GRT-0116). A strict incremental route with
# nothing to change tells whether any overflow is left; if so, the whole
# design is routed again as the stage's first route was (the same
# arguments), on the taps, gates and chains chosen above, and the SRAM
# clock pins are reported on that route. A failure of that route stops the
# stage.
global_route -start_incremental
if {[catch {global_route -end_incremental} message]} {
  utl::warn FLW 766 "overflow left after the clock balance ($message); the design is routed again"
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_balance.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
  set register_arrival [pmb_mean $ungated_flops]
  for {set count 0} {[$block findInst clkbuf_sram_$count] ne "NULL"} {incr count} {
    set far [$block findInst clkbuf_sram_$count]
    set sink [lindex [lmap it [[[$far findITerm Y] getNet] getITerms] {
      if {[$it getInst] eq $far} continue
      set it
    }] 0]
    set pin "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
    utl::info FLW 767 [format "after the second route: SRAM %s %+.1f ps from the ungated mean (-60 wanted)" \
      $pin [expr {[pmb_arrival $pin] - $register_arrival}]]
  }
}
