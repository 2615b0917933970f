# SRAM CLOCK PINS
# Each SRAM clock pin gets a buffer of its own beside the pin, driven from
# the net three stages above the nearest register leaf. The SRAM is then
# clocked two stages before the flops around it, which covers most of the
# fakeram's 50 ps hold time on its inputs. Joined to a leaf net, as first
# planned, the SRAMs came some 70 ps after their flops, and hold repair put
# over 7,000 buffers on their inputs.
global pmb_sram_clocks
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A leaf qualifies only when buffers alone lead from it up to the clock
# port, since an SRAM must never hang below a clock gate.
proc pmb_ungated {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL"} continue
  set drives_flops 0
  foreach sink [$output getITerms] {
    if {[[$sink getMTerm] getName] eq "CLK" && [regexp {^S?DFF|^SDF} [[[$sink getInst] getMaster] getName]]} {
      set drives_flops 1
      break
    }
  }
  if {$drives_flops && [pmb_ungated $input]} {
    lappend leaves [list $inst {*}[$inst getLocation]]
  }
}
if {![llength $leaves]} {
  utl::error FLW 731 "no ungated register leaf of the clock tree found"
}

# The net from which levels buffer stages lead down to a leaf's flops.
proc pmb_net_above {leaf_inst levels} {
  set net [[$leaf_inst findITerm A] getNet]
  for {set level 1} {$level < $levels} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

proc pmb_nearest_leaf {leaves x y} {
  set best {}
  foreach leaf $leaves {
    lassign $leaf leaf_inst leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {![llength $best] || $distance < [lindex $best 1]} {
      set best [list $leaf_inst $distance]
    }
  }
  return [lindex $best 0]
}

set count 0
dict for {name net_name} $pmb_sram_clocks {
  set sram [$block findInst $name]
  set clock_pin [$sram findITerm clk]
  set pin [$clock_pin getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set leaf_inst [pmb_nearest_leaf $leaves $x $y]
  set parent [pmb_net_above $leaf_inst 3]

  # Beside the pin, outside the macro and its halo; legalized below.
  set master [$leaf_inst getMaster]
  set box [$sram getBBox]
  set gap [expr {4 * $dbu}]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set buffer_x [expr {[$box xMin] - $gap - [$master getWidth]}]
  } else {
    set buffer_x [expr {[$box xMax] + $gap}]
  }
  set core [$block getCoreArea]
  set buffer_y [expr {min($y, [$core yMax] - [$master getHeight])}]

  set buffer [odb::dbInst_create $block $master clkbuf_sram_$count]
  set net [odb::dbNet_create $block clknet_sram_$count]
  $net setSigType CLOCK
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  incr count
}
puts "Gave $count SRAM clock pins a buffer below a register branch."

source flow/common/post_cts.tcl
