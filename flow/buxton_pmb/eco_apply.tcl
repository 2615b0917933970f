source $::env(SCRIPTS_DIR)/load.tcl

# The swaps that eco.tcl chose, made on the routed database as it left the
# detailed router. eco_insert.tcl and eco_route.tcl then add cells.
source flow/buxton_pmb/eco_common.tcl
load_design $pmb_eco_input 5_route.sdc
set block [ord::get_db_block]
set instances [llength [$block getInsts]]

proc pmb_swap {name from to} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
    utl::error FLW 775 "$name is not a $from"
  }
  replace_cell $name $to
  if {[[$inst getMaster] getName] ne $to} {
    utl::error FLW 776 "$name did not become a $to"
  }
  incr ::swapped
}

set swapped 0
source $::env(RESULTS_DIR)/${pmb_eco_stem}_swaps.tcl
if {[llength [$block getInsts]] != $instances} {
  utl::error FLW 772 "the instance count changed during the swaps"
}
if {![design_is_routed]} {
  utl::error FLW 774 "unrouted nets after the swaps"
}
utl::info FLW 777 "$swapped cells swapped to another threshold variant"

write_db $::env(RESULTS_DIR)/${pmb_eco_stem}_swap.odb
