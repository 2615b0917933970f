source $::env(SCRIPTS_DIR)/load.tcl

# Post-route setup repair on the routed database. A cell on a failing path
# moves to the next faster threshold variant of the same size (round 3 also
# mends hold by the next slower one), whose pins
# lie exactly where the old ones did, so every routed wire stays valid. New
# buffers or sizes would need the detailed router again, which on this
# design takes the memory and time of a full route.
#
# Extraction rewrites the wires in memory and drops their patches, so this
# session only chooses the swaps and writes them out as commands.
# eco_apply.tcl then makes them on a fresh copy of the routed database.
source flow/buxton_pmb/eco_common.tcl
load_design $pmb_eco_input 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/$pmb_eco_stem.rpt w]
set start [clock seconds]

# PARASITICS
# The SPEF is read once for each corner, so that the fast corner gets its
# own annotation. It stays for eco_insert.tcl, since the swaps move no pin.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/$pmb_eco_stem.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# PORT BUDGETS (round 3)
# 5_route.sdc keeps the port-budget reference pin that at_mean_arrival chose
# at the tree stage, while sign-off chooses it on the final layout. In run
# 018b the two differed by 11.5 ps at FF: s_axis_tdata[106] to
# u_stream_in.const_data[106] held +9.8 ps here and missed by 1.7 ps at
# sign-off. Round 3 reads the SDC again on the extracted wires of the routed
# layout, so that the reference is chosen from the arrivals that sign-off
# sees. Both corners are loaded here, while sign-off loads one at a time, so
# the pin can still differ by the spread between the corners' choices.
if {$pmb_eco_round == 3} {
  set ::clock_tree_built 1
  read_sdc $::env(PMB_FLOW_SDC)
  set_propagated_clock [all_clocks]
  set reference [dict get [at_mean_arrival core_clk] -reference_pin]
  puts $report "port budgets against [get_full_name $reference]"
}

pmb_summary $report before

# THRESHOLD VARIANTS (eco_common.tcl)
pmb_read_dont_use

# SWAPS
# Only cells on the data part of a path are swapped, never a clock buffer.
# A cell is swapped only when its output keeps 20 ps of hold slack, since
# hold can no longer be repaired with buffers here.
set hold_guard 20
set swaps {}
set instances_before [llength [$block getInsts]]
# Round 3 also holds 10 ps on the paths that end at a tile's pins: flat
# timing of run 018b (both netlists) read scan_in[5] to u_tile_5's first
# scan flop 1.7 ps short, where the tile's timing view gave the top slack.
set tile_inputs {}
if {$pmb_eco_round == 3} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin direction] ne "input"} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {CLOCK POWER GROUND}} {
        lappend tile_inputs $pin
      }
    }
  }
  utl::info FLW 779 "[llength $tile_inputs] tile input pins held at 10 ps of setup"
  if {![llength $tile_inputs]} {
    utl::error FLW 780 "no tile input pins found"
  }
}
# The output pins of the data cells on the given paths. The timer owns the
# paths of one find_timing_paths and frees them at the next call, so each
# call's pins are read before the next call is made (run 025's round 3
# aborted in get_property on a freed path when the two calls below were
# made first and read after).
proc pmb_path_outputs {ends outputs_name} {
  upvar 1 $outputs_name outputs
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
      dict set outputs [get_full_name $pin] [$iterm getInst]
    }
  }
  return [llength $ends]
}
for {set pass 1} {$pass <= 20} {incr pass} {
  # The paths go stale with the first swap, so their pins are read first.
  set outputs {}
  set ends [pmb_path_outputs [find_timing_paths -path_delay max -sort_by_slack -group_path_count 2000 \
                                -endpoint_path_count 1 -slack_max 0] outputs]
  if {[llength $tile_inputs]} {
    incr ends [pmb_path_outputs [find_timing_paths -path_delay max -to $tile_inputs -sort_by_slack \
                                   -group_path_count 2000 -endpoint_path_count 1 -slack_max 10] outputs]
  }
  if {!$ends} break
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

# LATE PORT REGISTERS (round 3)
# Sign-off holds every port register within 50 ps of the mean clock
# arrival of all of them, at each corner against that corner's mean. The
# buffer that drives the clock pin of each port register (data ports,
# scan_out and the reset synchroniser's first stage) more than 35 ps after
# the mean at either corner (late arrival at the slow corner, early arrival
# at the fast one) goes to the next faster threshold variant with the same
# pins.
if {$pmb_eco_round == 3} {
  set port_pins {}
  foreach end [find_timing_paths -from [get_ports {s_axis_* m_axis_tready rst_n}] -path_delay max -corner slow \
                 -group_path_count 100000 -endpoint_path_count 1] {
    lappend port_pins [get_property $end endpoint]
  }
  foreach end [find_timing_paths -to [get_ports {s_axis_tready m_axis_* scan_out*}] -path_delay max -corner slow \
                 -group_path_count 100000 -endpoint_path_count 8 -unique_paths_to_endpoint] {
    lappend port_pins [get_property $end startpoint]
  }
  set registers {}
  foreach pin $port_pins {
    if {[$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || ![string match *DF* [[$inst getMaster] getName]]} continue
    set clock_pin [get_pins [$inst getName]/CLK]
    dict set registers [$inst getName]/CLK [list [get_property $clock_pin arrival_max_rise] [get_property $clock_pin arrival_min_rise]]
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap a [dict values $registers] {lindex $a 0}]] / [dict size $registers]}]
  set fast_mean [expr {[tcl::mathop::+ {*}[lmap a [dict values $registers] {lindex $a 1}]] / [dict size $registers]}]
  puts $report [format "port registers %d (data ports and scan_out), mean clock arrival %.1f ps at the slow corner, %.1f ps at the fast corner" \
    [dict size $registers] $mean $fast_mean]
  dict for {pin arrival} $registers {
    lassign $arrival slow fast
    if {$slow <= $mean + 35 && $fast <= $fast_mean + 35} continue
    set driver [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getFirstOutput]
    set inst [$driver getInst]
    set faster [pmb_faster [$inst getMaster]]
    if {$faster eq "" || [dict exists $swaps [$inst getName]]} {
      puts $report [format "port register %s %+.1f ps (slow), %+.1f ps (fast) from the means: clock driver %s kept" $pin \
        [expr {$slow - $mean}] [expr {$fast - $fast_mean}] [$inst getName]]
      continue
    }
    puts $report [format "port register %s %+.1f ps (slow), %+.1f ps (fast) from the means: clock driver %s %s -> %s" $pin \
      [expr {$slow - $mean}] [expr {$fast - $fast_mean}] [$inst getName] [[$inst getMaster] getName] [$faster getName]]
    dict set swaps [$inst getName] [list [[$inst getMaster] getName] [$faster getName]]
    replace_cell [$inst getName] [$faster getName]
  }
}

# HOLD BY SWAPS (round 3)
# A hold miss left after the insertion rounds is mended here by the next
# slower threshold variant (SL to L, L to R) of a data cell on the path, with
# the same size and pins, so that no wire moves and the extracted view stays
# the one that sign-off reads. A cell is swapped only while the worst setup
# path through its output keeps 40 ps at the slow corner, and a swap that
# leaves less than 20 ps there is taken back. The target is +5 ps at the fast
# corner, for the spread between the corners' reference pins above.
if {$pmb_eco_round == 3} {
  set hold_target 5
  set setup_guard 40
  set setup_floor 20
  for {set pass 1} {$pass <= 10} {incr pass} {
    set ends [find_timing_paths -path_delay min -corner fast -sort_by_slack -group_path_count 2000 \
                -endpoint_path_count 1 -slack_max $hold_target]
    if {![llength $ends]} break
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
      set slower [pmb_slower [$inst getMaster]]
      if {$slower eq ""} continue
      set setup [get_property [get_pins $name] slack_max]
      if {$setup eq "" || $setup < $setup_guard} continue
      set before [[$inst getMaster] getName]
      replace_cell [$inst getName] [$slower getName]
      set setup [get_property [get_pins $name] slack_max]
      if {$setup < $setup_floor} {
        replace_cell [$inst getName] $before
        continue
      }
      set original $before
      if {[dict exists $swaps [$inst getName]]} {
        set original [lindex [dict get $swaps [$inst getName]] 0]
      }
      dict set swaps [$inst getName] [list $original [$slower getName]]
      puts $report [format "hold: %s %s -> %s" [$inst getName] $before [$slower getName]]
      incr swapped
    }
    utl::info FLW 778 [format "hold pass %d: %d cells swapped, hold WNS %.1f ps" $pass $swapped \
      [lindex [pmb_slack min fast] 0]]
    if {!$swapped} break
  }
}

# CHECKS
if {[llength [$block getInsts]] != $instances_before} {
  utl::error FLW 772 "the instance count changed during the repair"
}
dict for {name masters} $swaps {
  if {[lindex $masters 0] eq [lindex $masters 1]} {
    set swaps [dict remove $swaps $name]
  }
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

set commands [open $::env(RESULTS_DIR)/${pmb_eco_stem}_swaps.tcl w]
dict for {name masters} $swaps {
  puts $commands [list pmb_swap $name {*}$masters]
}
close $commands
