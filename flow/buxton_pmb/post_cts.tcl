# CLOCK PINS OFF THE REGISTER TREE
# The SRAMs and the lockup latches were taken off the clock before the tree
# was built. Each SRAM now joins the register tree where it is clocked 60 ps
# before the mean arrival of the ungated flops, for the macro's 50 ps input
# hold, and each lockup latch joins its tile's clock net.
# Arrivals are read at the slow corner with the clock wires estimated as M5.
# Moving the clock gates the same way loaded the upper nets of the tree with
# long wires and delayed every branch below them, so the gates stay where
# the tree builder put them.
global pmb_sram_clocks pmb_lockups
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc pmb_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# The driver of net, when it is a plain buffer, else NULL.
proc pmb_buffer_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return NULL
  }
  return [$driver getInst]
}

# A net is ungated when buffers alone lead from it up to the clock port.
proc pmb_ungated {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set buffer [pmb_buffer_driver $net]
    if {$buffer eq "NULL"} {
      return 0
    }
    set net [[$buffer findITerm A] getNet]
  }
  return [expr {$net ne "NULL"}]
}

# TILE CLOCK PINS
# The top-row tiles' clock pins face the channel between the two rows, where
# the tree was kept out, so their leaves stand beyond the array's edge: in
# run 021 u_tile_4 and u_tile_5 took their clock from one leaf on the
# array's north edge, with 262 ps of slew at the tree stage and 558 ps on
# the router's parasitics. Every tile's clock pin gets a buffer of its own
# just outside the tile beside the pin, at the end of the wire from its
# leaf, so that the wire drives one small input and each tile's pin sees
# the edge of one short net. All eight get one, so that they stay balanced.
set tile_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
set gap [expr {3 * $dbu}]
set count 0
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "pmb_tile"} continue
  set iterm [$tile findITerm core_clk]
  set leaf_net [$iterm getNet]
  set pin [$iterm getBBox]
  set box [$tile getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$tile_master getWidth] / 2}]
  if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
    set y [expr {[$box yMin] - $gap - [$tile_master getHeight]}]
  } else {
    set y [expr {[$box yMax] + $gap}]
  }
  set buffer [odb::dbInst_create $block $tile_master clkbuf_tile_[$tile getName]]
  set net [odb::dbNet_create $block clknet_tile_[$tile getName]]
  $net setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $iterm disconnect
  [$buffer findITerm A] connect $leaf_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  incr count
}
if {$count != 8} {
  utl::error FLW 796 "$count tile clock pins buffered, 8 expected"
}
estimate_parasitics -placement

# TRUNK BALANCE
# The tree builder balances the eleven sinks of core_clk (three group
# buffers and eight tiles) with chains of delay buffers, and left the tiles'
# clock pins spread from 548 to 695 ps at SS (run 023, second variant). Its
# delay buffers above those sinks are taken out here, and each sink is
# delayed by hand to the latest one: a group by the mean clock arrival of
# its flops, a tile by the arrival at its clock pin plus the tile's own
# clock latency from its view. Arrivals are read at the slow corner, rising
# edge, with the clock wires estimated as M5. The pads are BUFx12 beside
# the sink, added one at a time while the next one brings the sink nearer
# the target; the detailed placement after repair legalizes them.
proc pmb_view_latency {lib} {
  set text [read [set file [open $lib]]]
  close $file
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> latency]} {
    utl::error FLW 797 "no max_clock_tree_path in $lib"
  }
  return $latency
}
set tile_latency [pmb_view_latency $::env(PMB_TILE_SLOW_LIB)]
utl::info FLW 798 [format "tile clock latency from the slow view: %.1f ps" $tile_latency]

# Trunk sinks: input pins of the group buffers and of the tiles' buffers.
set trunk_sinks {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_trunk_* [$inst getName]] || [string match clkbuf_tile_* [$inst getName]]} {
    lappend trunk_sinks $inst
  }
}
if {[llength $trunk_sinks] != 11} {
  utl::error FLW 799 "[llength $trunk_sinks] trunk sinks, 11 expected"
}

# Delay buffers of the tree builder on the way from each sink up to the port.
set removed 0
foreach inst $trunk_sinks {
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [[$net getFirstOutput] getInst]
    set input [[$driver findITerm A] getNet]
    if {[string match delaybuf_* [$driver getName]]} {
      foreach load [$net getITerms] {
        if {[$load getInst] eq $driver} continue
        $load disconnect
        $load connect $input
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
    }
    set net $input
  }
}
estimate_parasitics -placement

proc pmb_sink_latency {inst tile_latency} {
  set name [$inst getName]
  if {[string match clkbuf_tile_* $name]} {
    set tile [string range $name 12 end]
    return [expr {[pmb_arrival $tile/core_clk] + $tile_latency}]
  }
  # Every flop below the group buffer.
  set sum 0.0
  set count 0
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set sink [$load getInst]
      set master [[$sink getMaster] getName]
      if {[string match *DF* $master]} {
        set sum [expr {$sum + [pmb_arrival [$sink getName]/CLK]}]
        incr count
      } elseif {[string match BUF* $master] || [string match ICG* $master]} {
        set out [$sink findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
        if {[$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return [expr {$sum / $count}]
}

set latencies {}
foreach inst $trunk_sinks {
  dict set latencies $inst [pmb_sink_latency $inst $tile_latency]
}
set target [tcl::mathfunc::max {*}[dict values $latencies]]
utl::info FLW 800 [format "trunk: %d delay buffers taken out, latest sink %.1f ps" $removed $target]

set pads 0
foreach inst $trunk_sinks {
  set latency [dict get $latencies $inst]
  set start $latency
  set step 30.0
  set pads_here 0
  while {$target - $latency > $step / 2} {
    if {$pads_here == 12} {
      utl::error FLW 803 "trunk sink [$inst getName]: 12 pad buffers and still [format %.1f [expr {$target - $latency}]] ps short"
    }
    incr pads_here
    set input [$inst findITerm A]
    set net [$input getNet]
    set pad [odb::dbInst_create $block $tile_master clkbuf_pad_$pads]
    set pad_net [odb::dbNet_create $block clknet_pad_$pads]
    $pad_net setSigType CLOCK
    $pad setLocation {*}[$inst getLocation]
    $pad setPlacementStatus PLACED
    $input disconnect
    [$pad findITerm A] connect $net
    [$pad findITerm Y] connect $pad_net
    $input connect $pad_net
    incr pads
    estimate_parasitics -placement
    set new [pmb_sink_latency $inst $tile_latency]
    set step [expr {max(10.0, $new - $latency)}]
    set latency $new
  }
  utl::info FLW 801 [format "trunk sink %s: %.1f ps, padded to %.1f ps (target %.1f ps)" \
    [$inst getName] $start $latency $target]
}
utl::info FLW 802 "trunk: $pads pad buffers"

# REGISTER LEAVES
set leaves {}
set arrivals {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL" || ![pmb_ungated $input]} continue
  set flops 0
  foreach sink [$output getITerms] {
    if {[[$sink getMTerm] getName] eq "CLK" && [string match *DF* [[[$sink getInst] getMaster] getName]]} {
      lappend arrivals [pmb_arrival [[$sink getInst] getName]/CLK]
      incr flops
    }
  }
  if {$flops} {
    lappend leaves [list $inst {*}[$inst getLocation]]
  }
}
if {![llength $leaves]} {
  utl::error FLW 731 "no ungated register leaf of the clock tree found"
}
set register_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
utl::info FLW 752 [format "ungated flops: %d, mean clock arrival %.1f ps" [llength $arrivals] $register_arrival]

# SRAMS
# Each SRAM clock pin is driven by a pair of buffers: one beside an input
# pin of the ungated tree, where it adds only its own pin to the tree net,
# and one beside the SRAM pin, at the end of the wire between them. Taps
# hung straight on tree nets loaded them and came out late (run 011, up to
# 225 ps with four taps of 160 to 250 um on one net), and an estimate from
# the tap's arrival missed by up to 170 ps on the north SRAMs. So the taps
# within 200 um whose estimated arrival is nearest the target are each
# connected in turn and timed on the built tree, and the best one is kept.
set sram_target [expr {$register_arrival - 60}]
set tap_reach [expr {200 * $dbu}]
set taps {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  if {$input eq "NULL" || ![pmb_ungated $input]} continue
  lappend taps [list $input {*}[$inst getLocation] [pmb_arrival [$inst getName]/A]]
}

# Two buffers and the wire between them on M5 (Elmore, ps).
proc pmb_tap_estimate {arrival distance} {
  set microns [expr {$distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [expr {$arrival + 0.0017 * $microns * $microns + 0.05 * $microns + 70.0}]
}

set master [[lindex $leaves 0 0] getMaster]
set count 0
set sram_pins {}
dict for {name net_name} $pmb_sram_clocks {
  set sram [$block findInst $name]
  set clock_pin [$sram findITerm clk]
  set pin [$clock_pin getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]

  # Beside the pin, outside the macro and its halo; legalized below.
  set box [$sram getBBox]
  set gap [expr {4 * $dbu}]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set buffer_x [expr {[$box xMin] - $gap - [$master getWidth]}]
  } else {
    set buffer_x [expr {[$box xMax] + $gap}]
  }
  set core [$block getCoreArea]
  set buffer_y [expr {min($y, [$core yMax] - [$master getHeight])}]

  set far [odb::dbInst_create $block $master clkbuf_sram_$count]
  set near [odb::dbInst_create $block $master clkbuf_sram_tap_$count]
  set net [odb::dbNet_create $block clknet_sram_$count]
  set wire_net [odb::dbNet_create $block clknet_sram_tap_$count]
  $net setSigType CLOCK
  $wire_net setSigType CLOCK
  $far setLocation $buffer_x $buffer_y
  $far setPlacementStatus PLACED
  $near setPlacementStatus PLACED
  [$near findITerm Y] connect $wire_net
  [$far findITerm A] connect $wire_net
  [$far findITerm Y] connect $net
  $clock_pin connect $net

  # Candidates by estimate, nearest the target first. A second round of
  # three allows for the error of the first round's best candidate.
  set best {}
  set tried {}
  set bias 0.0
  foreach round {5 3} {
    set ranked {}
    foreach tap $taps {
      lassign $tap tap_net tap_x tap_y arrival
      if {[lsearch -exact $tried "$tap_net $tap_x $tap_y"] >= 0} continue
      set distance [expr {abs($tap_x - $buffer_x) + abs($tap_y - $buffer_y)}]
      if {$distance > $tap_reach} continue
      set estimate [expr {[pmb_tap_estimate $arrival $distance] + $bias}]
      lappend ranked [list [expr {abs($estimate - $sram_target)}] $tap_net $tap_x $tap_y $estimate]
    }
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$round - 1}]] {
      lassign $candidate estimate_error tap_net tap_x tap_y estimate
      lappend tried "$tap_net $tap_x $tap_y"
      set input [$near findITerm A]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $tap_net
      $near setLocation $tap_x $tap_y
      estimate_parasitics -placement
      set arrival [pmb_arrival $name/clk]
      set error [expr {abs($arrival - $sram_target)}]
      if {![llength $best] || $error < [lindex $best 0]} {
        set best [list $error $tap_net $tap_x $tap_y [expr {$arrival - $estimate + $bias}]]
      }
    }
    if {![llength $best]} {
      utl::error FLW 756 "no clock tree tap within reach of $name"
    }
    if {[lindex $best 0] <= 20} break
    set bias [lindex $best 4]
  }
  lassign $best error tap_net tap_x tap_y
  [$near findITerm A] disconnect
  [$near findITerm A] connect $tap_net
  $near setLocation $tap_x $tap_y
  lappend sram_pins $name/clk
  incr count
}
estimate_parasitics -placement
foreach pin $sram_pins {
  utl::info FLW 753 [format "SRAM %s: target %.1f ps, arrival %.1f ps" $pin $sram_target [pmb_arrival $pin]]
}

# LOCKUP LATCHES
# A latch can sit up to 190 um from the tree net that clocks its tile. Hung
# on that net, the wire gave 277 ps of clock slew at the latch, and with a
# buffer beside the net's driver still 223 ps (run 011). Each latch now has
# a buffer beside the driver, which keeps the wire off the tile's clock net,
# and a second one beside the latch.
set count 0
dict for {name tile} $pmb_lockups {
  set tile_net [[[$block findInst $tile] findITerm core_clk] getNet]
  set driver [[$tile_net getFirstOutput] getInst]
  set latch [$block findInst $name]
  set near [odb::dbInst_create $block $master clkbuf_lockup_tap_$count]
  set far [odb::dbInst_create $block $master clkbuf_lockup_$count]
  set wire_net [odb::dbNet_create $block clknet_lockup_tap_$count]
  set net [odb::dbNet_create $block clknet_lockup_$count]
  $wire_net setSigType CLOCK
  $net setSigType CLOCK
  $near setLocation {*}[$driver getLocation]
  $near setPlacementStatus PLACED
  $far setLocation {*}[$latch getLocation]
  $far setPlacementStatus PLACED
  [$near findITerm A] connect $tile_net
  [$near findITerm Y] connect $wire_net
  [$far findITerm A] connect $wire_net
  [$far findITerm Y] connect $net
  [$latch findITerm CLK] connect $net
  # Repeaters every 80 um or less along the L between the two buffers
  # (first along x, then y), legalized with the rest below: in run 021 a
  # single wire of 363 um gave 604 ps of slew at the latch's buffer.
  lassign [$near getLocation] nx ny
  lassign [$far getLocation] fx fy
  set length [expr {abs($fx - $nx) + abs($fy - $ny)}]
  set pieces [expr {int(ceil($length / (80.0 * $dbu)))}]
  set from $wire_net
  for {set piece 1} {$piece < $pieces} {incr piece} {
    set along [expr {$length * $piece / $pieces}]
    set dx [expr {abs($fx - $nx)}]
    if {$along <= $dx} {
      set rx [expr {$nx + ($fx > $nx ? $along : -$along)}]
      set ry $ny
    } else {
      set rx $fx
      set ry [expr {$ny + ($fy > $ny ? 1 : -1) * ($along - $dx)}]
    }
    set repeater [odb::dbInst_create $block $master clkbuf_lockup_${count}_rep_$piece]
    set repeater_net [odb::dbNet_create $block clknet_lockup_${count}_rep_$piece]
    $repeater_net setSigType CLOCK
    $repeater setLocation [expr {round($rx)}] [expr {round($ry)}]
    $repeater setPlacementStatus PLACED
    [$far findITerm A] disconnect
    [$repeater findITerm A] connect $from
    [$repeater findITerm Y] connect $repeater_net
    [$far findITerm A] connect $repeater_net
    set from $repeater_net
  }
  incr count
}

# Arrivals after the moves, for the log.
foreach {label pins} [list "lockup latches" [lmap name [dict keys $pmb_lockups] {set name "$name/CLK"}] \
                           "tile clock pins" [lmap tile [lsort -unique [dict values $pmb_lockups]] {set tile "$tile/core_clk"}] \
                           "SRAM clock pins" [lmap name [dict keys $pmb_sram_clocks] {set name "$name/clk"}]] {
  set values [lsort -real [lmap pin $pins {pmb_arrival $pin}]]
  utl::info FLW 754 [format "%s: %.1f to %.1f ps" $label [lindex $values 0] [lindex $values end]]
}

# REPAIR AFTER THE TREE
# As in flow/common/post_cts.tcl. Run 011 left hold to global routing,
# where each buffer costs an incremental route and repair took 94 minutes.
# With the SRAM taps now chosen on short wires, hold is repaired here on the
# built tree and global routing repairs what routing changes.
set ::clock_tree_built 1
read_sdc $::env(PMB_FLOW_SDC)

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
