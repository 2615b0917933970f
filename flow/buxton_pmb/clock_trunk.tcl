# CLOCK TRUNK
# Sourced by pre_cts.tcl ahead of the tree builder.
#
# The register sinks of core_clk stand in three groups round the tile array:
# the hub west of it, the strip north of it below the SRAM row, and the
# output block at its south-east corner. One H-tree over all of them has its
# branch points over the array, where the tree is kept out, so they stood at
# the array's edges and some leaves hung on branches far away: at the tree
# stage of run 021 a hub leaf was driven from 230 um away through a repair
# buffer, and two neighbouring hub flops were clocked 139 ps apart at FF.
# The top-row tiles' clock pins face the channel between the two rows, which
# is inside the kept-out area, so their leaves stood north of the array and
# drove the pins round the tiles (u_tile_4/core_clk 262 ps of slew at the
# tree stage, 558 ps on the router's parasitics).
#
# Here each group gets a buffer of its own at the middle of its sinks before
# the tree is built, so that the tree builder builds one compact tree below
# each group buffer, and the trunk above them and the tiles' clock pins.
# The tiles' clock pins stay on core_clk for the tree builder; each gets a
# buffer beside it, and the trunk is balanced by hand, once the tree is
# built (post_cts.tcl). With a buffer beside each tile pin placed here
# instead, the tree builder reported each such net as having one sink and
# skipped it, and the tiles' clock pins spread from 489 to 613 ps at SS
# (run 023, first variant).

# The group of a sink at (x, y) against the tile array's box: west of the
# array, north of it, or south of it; a sink east of the array or in its
# channels joins the nearer of north and south.
proc pmb_trunk_group {x y x0 y0 x1 y1} {
  if {$x < $x0} {
    return west
  }
  if {$y >= $y1} {
    return north
  }
  if {$y < $y0} {
    return south
  }
  if {$y - $y0 < $y1 - $y} {
    return south
  }
  return north
}

proc pmb_clock_trunk {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock_net [$block findNet core_clk]
  if {$clock_net eq "NULL"} {
    utl::error FLW 790 "no core_clk net for the clock trunk"
  }
  set master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
  if {$master eq "NULL"} {
    utl::error FLW 791 "no master $::env(CTS_BUF_LIST) for the clock trunk"
  }

  # Register sinks: flops and clock gates on core_clk.
  set groups [dict create]
  set tiles {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {$name eq "pmb_tile"} {
      lappend tiles $iterm
      continue
    }
    if {![string match *DF* $name] && ![string match ICG* $name]} {
      utl::error FLW 792 "core_clk sink [$inst getName] ($name) is neither a flop, a clock gate nor a tile"
    }
    lassign [$inst getLocation] x y
    dict lappend groups [pmb_trunk_group $x $y $x0 $y0 $x1 $y1] $iterm
  }
  if {[llength $tiles] != 8} {
    utl::error FLW 793 "[llength $tiles] tile clock pins on core_clk, 8 expected"
  }

  # A buffer for each group, at the sink nearest the middle of the group.
  dict for {group iterms} $groups {
    set sx 0.0
    set sy 0.0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set cx [expr {$sx / [llength $iterms]}]
    set cy [expr {$sy / [llength $iterms]}]
    set best {}
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      set d [expr {abs($x - $cx) + abs($y - $cy)}]
      if {![llength $best] || $d < [lindex $best 0]} {
        set best [list $d $x $y]
      }
    }
    set buffer [odb::dbInst_create $block $master clkbuf_trunk_$group]
    set net [odb::dbNet_create $block clknet_trunk_$group]
    $net setSigType CLOCK
    $buffer setLocation [lindex $best 1] [lindex $best 2]
    $buffer setPlacementStatus PLACED
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm Y] connect $net
    utl::info FLW 794 [format "clock trunk: group %s, %d sinks, buffer at %.1f %.1f um" \
      $group [llength $iterms] [expr {[lindex $best 1] / double($dbu)}] [expr {[lindex $best 2] / double($dbu)}]]
  }

}
