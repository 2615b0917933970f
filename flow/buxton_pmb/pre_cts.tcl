source flow/common/pre_cts.tcl
source flow/buxton_pmb/clock_trunk.tcl

# SRAM CLOCK PINS
# The tree builder would put the eleven SRAMs on a macro tree of their own,
# clocked well ahead of the registers around them, and hold repair would then
# fill their pin channels with buffers. Their clock pins leave core_clk here
# and join the register tree after it is built (post_cts.tcl).
global pmb_sram_clocks
set pmb_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram7_* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm clk]
  dict set pmb_sram_clocks [$inst getName] [[$iterm getNet] getName]
  $iterm disconnect
}
puts "Took [dict size $pmb_sram_clocks] SRAM clock pins off the tree."

# LOCKUP LATCHES
# On the register tree a lockup latch would open several hundred ps after the
# tile flops that it follows. Each joins its tile's clock net after the tree
# is built (post_cts.tcl).
global pmb_lockups
set pmb_lockups {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match DLL* [[$inst getMaster] getName]]} continue
  if {![regexp {^g_scan\\?\[(\d+)\\?\]\.} [$inst getName] -> chain]} {
    utl::error FLW 751 "latch [$inst getName] is not a scan lockup latch"
  }
  dict set pmb_lockups [$inst getName] u_tile_$chain
  [$inst findITerm CLK] disconnect
}
puts "Took [dict size $pmb_lockups] lockup latches off the tree."

# TREE BESIDE THE TILE ARRAY
# M1 to M6 are closed over the tiles and M7 runs north-south only, so a tree
# net with pins east and west of a tile is routed round it. Run 014's tree
# put branch points in the channels between tiles, and on the router's
# parasitics clknet_2_1_0 came out with 72 um of bounding box and 240 um of
# route, 310 ps of slew at the next buffers and the tree spread by over
# 300 ps. Here a placement blockage over the whole tile array, channels
# included, stands while the tree is built, so that its buffers stand
# outside the array; it is removed once the tree is built. On run 014's
# placement this took the worst growth of a clock net's delay from the tree
# stage to global routing from 101 to 59 ps, and hold on the router's
# parasitics from -150.3 to -88.0 ps (runs/016_top_tree_beside_array.rst).
rename clock_tree_synthesis pmb_clock_tree_synthesis
proc clock_tree_synthesis {args} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x0 {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pmb_tile"} continue
    set box [$inst getBBox]
    if {$x0 eq {}} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  if {$x0 eq {}} {
    utl::error FLW 780 "no pmb_tile instance to keep the tree out of"
  }
  pmb_clock_trunk $x0 $y0 $x1 $y1
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  utl::info FLW 781 [format "tree kept out of the tile array, %.3f %.3f to %.3f %.3f um" \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
  pmb_clock_tree_synthesis {*}$args
  odb::dbBlockage_destroy $blockage
  rename clock_tree_synthesis {}
  rename pmb_clock_tree_synthesis clock_tree_synthesis
}
