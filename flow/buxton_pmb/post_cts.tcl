# SRAM CLOCK PINS
# Each SRAM clock pin joins the clock net of the nearest register leaf of
# the new tree, the output of a tree buffer that drives flops.
global pmb_sram_clocks
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    foreach sink [$net getITerms] {
      if {[[$sink getMTerm] getName] eq "CLK" && [regexp {^S?DFF|^SDF} [[[$sink getInst] getMaster] getName]]} {
        lappend leaves [list $net {*}[$inst getLocation]]
        break
      }
    }
  }
}
if {![llength $leaves]} {
  utl::error FLW 731 "no register leaf of the clock tree found"
}
dict for {name net_name} $pmb_sram_clocks {
  set inst [$block findInst $name]
  set pin [[$inst findITerm clk] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best {}
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {![llength $best] || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  [$inst findITerm clk] connect [lindex $best 0]
}
puts "Joined [dict size $pmb_sram_clocks] SRAM clock pins to register leaves."

source flow/common/post_cts.tcl
