# M8 AND M9 RESISTANCE
# The platform gives M8 and M9 no resistance, and the drop analysis of the
# final report stops on the straps there (PSM-0021). The values are those of
# the extraction rules, in ohm per um.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# THRESHOLD SWAPS ON THE SLEW REPAIR'S ROUTE
# After three rounds and the slew repair, the swaps that round 3's chooser
# picked on 5_route (eco_final_swap.tcl, PMB_FINAL_SWAPS) are made here,
# before 6_final is written; a swap keeps every pin and wire.
if {[info exists ::env(PMB_FINAL_SWAPS)]} {
  if {![file exists $::env(PMB_FINAL_SWAPS)]} {
    utl::error FLW 830 "$::env(PMB_FINAL_SWAPS) is missing: eco_final_swap.tcl writes it"
  }
  set ::pmb_final_instances [llength [[ord::get_db_block] getInsts]]
  set ::pmb_final_swapped 0
  proc pmb_swap {name from to} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
      utl::error FLW 831 "$name is not a $from"
    }
    replace_cell $name $to
    if {[[$inst getMaster] getName] ne $to} {
      utl::error FLW 832 "$name did not become a $to"
    }
    incr ::pmb_final_swapped
  }
  source $::env(PMB_FINAL_SWAPS)
  if {[llength [[ord::get_db_block] getInsts]] != $::pmb_final_instances} {
    utl::error FLW 833 "the instance count changed during the swaps"
  }
  utl::info FLW 834 "$::pmb_final_swapped cells swapped to another threshold variant"
}
