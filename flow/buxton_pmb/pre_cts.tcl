source flow/common/pre_cts.tcl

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
