source $::env(SCRIPTS_DIR)/load.tcl

# Post-route setup repair on the routed database. A cell on a failing path
# moves to the next faster threshold variant of the same size, whose pins
# lie exactly where the old ones did, so every routed wire stays valid. New
# buffers or sizes would need the detailed router again, which on this
# design takes the memory and time of a full route.
#
# Extraction rewrites the wires in memory and drops their patches, so this
# session only chooses the swaps and writes them out as commands.
# eco_apply.tcl then makes them on a fresh copy of the routed database.
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/5_4_eco.rpt w]
set start [clock seconds]

# PARASITICS
# The SPEF is read once for each corner, so that the fast corner gets its
# own annotation. It stays for eco_insert.tcl, since the swaps move no pin.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/5_4_eco.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

source flow/buxton_pmb/eco_common.tcl
pmb_summary $report before

# THRESHOLD VARIANTS
set dont_use {}
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  foreach pattern $::env(DONT_USE_CELLS) {
    foreach cell [get_lib_cells -quiet */$pattern] {
      dict set dont_use [get_name $cell] 1
    }
  }
}

# The pin shapes of a master, for comparing two variants.
proc pmb_shape {master} {
  set shape [list [$master getWidth] [$master getHeight]]
  foreach mterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$master getMTerms]] {
    lappend shape [$mterm getName]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  return $shape
}

# The next faster variant of a master with the same shape, or "".
proc pmb_faster {master} {
  global dont_use
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem vt]} {
    return ""
  }
  set faster $stem[dict get {R L L SL} $vt]
  set candidate [[ord::get_db] findMaster $faster]
  if {$candidate eq "NULL" || [dict exists $dont_use $faster]} {
    return ""
  }
  if {[pmb_shape $candidate] ne [pmb_shape $master]} {
    return ""
  }
  return $candidate
}

# SWAPS
# Only cells on the data part of a path are swapped, never a clock buffer.
# A cell is swapped only when its output keeps 20 ps of hold slack, since
# hold can no longer be repaired with buffers here.
set hold_guard 20
set swaps {}
set instances_before [llength [$block getInsts]]
for {set pass 1} {$pass <= 20} {incr pass} {
  set ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count 2000 -endpoint_path_count 1 -slack_max 0]
  if {![llength $ends]} break
  # The paths go stale with the first swap, so their pins are read first.
  set outputs {}
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
      dict set outputs [get_full_name $pin] [$iterm getInst]
    }
  }
  set swapped 0
  dict for {name inst} $outputs {
    set faster [pmb_faster [$inst getMaster]]
    if {$faster eq ""} continue
    set hold [get_property [get_pins $name] slack_min]
    if {$hold ne "" && $hold < $hold_guard} continue
    set original [[$inst getMaster] getName]
    if {[dict exists $swaps [$inst getName]]} {
      set original [lindex [dict get $swaps [$inst getName]] 0]
    }
    dict set swaps [$inst getName] [list $original [$faster getName]]
    replace_cell [$inst getName] [$faster getName]
    incr swapped
  }
  utl::info FLW 771 [format "pass %d: %d cells swapped, setup WNS %.1f ps" $pass $swapped \
    [lindex [pmb_slack max slow] 0]]
  if {!$swapped} break
}

# CHECKS
if {[llength [$block getInsts]] != $instances_before} {
  utl::error FLW 772 "the instance count changed during the repair"
}
dict for {name masters} $swaps {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne [lindex $masters 1]} {
    utl::error FLW 773 "$name is [[$inst getMaster] getName], expected [lindex $masters 1]"
  }
}

pmb_summary $report after
puts $report "cells_swapped [dict size $swaps]"
puts $report "runtime_s [expr {[clock seconds] - $start}]"
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end

set commands [open $::env(RESULTS_DIR)/5_4_eco_swaps.tcl w]
dict for {name masters} $swaps {
  puts $commands [list pmb_swap $name {*}$masters]
}
close $commands
