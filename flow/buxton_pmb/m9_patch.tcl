source $::env(SCRIPTS_DIR)/load.tcl

# M9 ENCLOSURE PATCHES ON THE ROUTED DATABASE
# Where a tile's halo cuts the crossing of an M9 strap with an M6 strap or
# tile pin short, pdngen puts the via column near the strap's edge, and
# pdn_m7.tcl moves the column up to 64 nm onto a free M7 track together
# with its M8 to M9 via. The via's M9 enclosure then stands 4 to 50 nm
# outside the strap: run 017's drc found 38 M9 feature lengths under 40 nm
# (M9.L.1) at such steps in the 279 windows that it checked, and the
# database holds 144 such enclosures in all. Each one gets an M9 patch on
# its net that widens the strap over the enclosure's height, at least
# 48 nm past the strap edge, so that no edge of the step is under 40 nm.
# M9 carries no signal wire, so the routing stays as it is.
source flow/buxton_pmb/eco_common.tcl
load_design $pmb_eco_final 5_route.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m9 [[ord::get_db_tech] findLayer M9]
set step [expr {48 * $dbu / 1000}]

proc pmb_outside {box straps} {
  lassign $box x0 y0 x1 y1
  foreach strap $straps {
    lassign $strap a0 b0 a1 b1
    if {$x0 >= $a0 && $x1 <= $a1 && $y0 >= $b0 && $y1 <= $b1} {
      return ""
    }
  }
  # The strap that the enclosure overlaps most.
  set best ""
  set most 0
  foreach strap $straps {
    lassign $strap a0 b0 a1 b1
    set overlap [expr {max(0, min($x1, $a1) - max($x0, $a0)) * max(0, min($y1, $b1) - max($y0, $b0))}]
    if {$overlap > $most} {
      set most $overlap
      set best $strap
    }
  }
  return $best
}

set patched 0
foreach net {VDD VSS} {
  set straps {}
  set enclosures {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] vx vy
        foreach shape [$via getBoxes] {
          if {[$shape getTechLayer] ne $m9} continue
          lappend enclosures [list $swire [expr {$vx + [$shape xMin]}] [expr {$vy + [$shape yMin]}] \
            [expr {$vx + [$shape xMax]}] [expr {$vy + [$shape yMax]}]]
        }
      } elseif {[$box getTechLayer] eq $m9} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {![llength $straps]} {
    utl::error FLW 795 "no M9 straps on $net"
  }
  foreach enclosure $enclosures {
    lassign $enclosure swire x0 y0 x1 y1
    set strap [pmb_outside [list $x0 $y0 $x1 $y1] $straps]
    if {$strap eq ""} continue
    lassign $strap a0 b0 a1 b1
    if {$y0 < $b0 || $y1 > $b1} {
      utl::error FLW 796 [format "%s via enclosure at (%.3f, %.3f) leaves its M9 strap at an end" \
        $net [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
    }
    # The patch runs from inside the strap to at least 48 nm past its edge.
    set px0 [expr {min($x0, $a1 - $step)}]
    set px1 [expr {max($x1, $a0 + $step)}]
    if {$x0 < $a0} {
      set px0 [expr {min($x0, $a0 - $step)}]
    }
    if {$x1 > $a1} {
      set px1 [expr {max($x1, $a1 + $step)}]
    }
    odb::dbSBox_create $swire $m9 $px0 $y0 $px1 $y1 STRIPE
    incr patched
  }
}
utl::info FLW 797 "$patched M9 via enclosures outside their strap patched"

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
