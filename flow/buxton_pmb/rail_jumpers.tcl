# RAIL JUMPERS (sourced by eco_insert.tcl before the detailed route)
# The core grid joins the M1/M2 rails to its M5 straps with M2 to M5 via
# stacks. A rail that runs along a tile's halo edge gets none: pdngen ends
# the straps at the last rail whose via fits inside the grid's area, so a
# rail on the halo's edge is fed only where it leaves the tiles, up to 80
# um away. In run 017 the VSS rail at y 39.42 um, under tiles 0 to 2,
# carried the south strip's worst VSS drop (2.60% at clkbuf_leaf_7_core_clk,
# 161.73, 39.42 um); with the M8, M9 and V8 resistances cut to a hundredth
# the drop was still 2.39%, and VDD, whose edge rail is one row lower and
# fed, dropped 0.6% there.
#
# Each such rail is joined to the next rail of its net (0.54 um away, fed
# by the grid) by an M3 jumper at every stack of that rail in the stretch
# that is not fed, with an M2 to M3 via on both rails, the same via as the
# grid's. The detailed router then moves any signal wire in their way.
proc pmb_rail_jumpers {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech [ord::get_db_tech]
  set m2 [$tech findLayer M2]
  set m3 [$tech findLayer M3]
  set pitch [expr {540 * $dbu / 1000}]
  set reach [expr {15 * $dbu}]
  set added 0
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set rails {}
    set stacks {}
    set swire ""
    set via23 ""
    foreach sw [$net getSWires] {
      foreach box [$sw getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL" || ![string match VIA23_* [$via getName]]} continue
          lassign [$box getViaXY] x y
          dict lappend stacks $y $x
          set via23 $via
          set swire $sw
        } elseif {[$box getTechLayer] eq $m2 && [$box getDY] == 18 * $dbu / 1000 && [$box getDX] > 10 * $dbu} {
          lappend rails [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
        }
      }
    }
    if {$via23 eq ""} {
      utl::error FLW 800 "no M2 to M3 via on $name"
    }
    # The M3 shape of the grid's via, for the jumper's width.
    set m3_box ""
    foreach shape [$via23 getBoxes] {
      if {[$shape getTechLayer] eq $m3} {
        set m3_box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    lassign $m3_box bx0 by0 bx1 by1
    foreach rail $rails {
      lassign $rail y x0 x1
      set fed [lsort -integer [lmap x [expr {[dict exists $stacks $y] ? [dict get $stacks $y] : {}}] {
        if {$x < $x0 || $x > $x1} continue
        set x
      }]]
      # Stretches of the rail more than 15 um from any stack.
      set points [concat [list [expr {$x0 - $reach}]] $fed [list [expr {$x1 + $reach}]]]
      set gaps {}
      for {set k 1} {$k < [llength $points]} {incr k} {
        set a [lindex $points [expr {$k - 1}]]
        set b [lindex $points $k]
        if {$b - $a > 2 * $reach} {
          lappend gaps [list [expr {max($x0, $a + $reach)}] [expr {min($x1, $b - $reach)}]]
        }
      }
      if {![llength $gaps]} continue
      foreach neighbour [list [expr {$y - $pitch}] [expr {$y + $pitch}]] {
        if {![dict exists $stacks $neighbour]} continue
        foreach x [dict get $stacks $neighbour] {
          set inside 0
          foreach gap $gaps {
            if {$x >= [lindex $gap 0] - $reach && $x <= [lindex $gap 1] + $reach} {
              set inside 1
            }
          }
          if {!$inside} continue
          odb::dbSBox_create $swire $m3 [expr {$x + $bx0}] [expr {min($y, $neighbour) + $by0}] \
            [expr {$x + $bx1}] [expr {max($y, $neighbour) + $by1}] STRIPE
          odb::dbSBox_create $swire $via23 $x $y STRIPE
          incr added
        }
      }
      set length [tcl::mathop::+ {*}[lmap gap $gaps {expr {[lindex $gap 1] - [lindex $gap 0]}}]]
      puts $report [format "rail %s at y %.3f um: %.1f um beyond 15 um of a stack" $name \
        [expr {$y / double($dbu)}] [expr {$length / double($dbu)}]]
    }
  }
  utl::info FLW 801 "$added rail jumpers added"
  puts $report "rail_jumpers $added"
  return $added
}
