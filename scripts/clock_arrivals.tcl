# Clock arrivals of the top by group of the trunk, a report for run records.
#
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/buxton_pmb/config.mk \
#     WORK_HOME=build/buxton_pmb PMB_TILE_VIEWS=build/pmb_tile/views \
#     PMB_PROBE_STAGE=4_cts RUN_SCRIPT=scripts/clock_arrivals.tcl run
#
# PMB_PROBE_STAGE names the stage's database and SDC (4_cts or 5_1_grt);
# 5_1_grt is read on the router's parasitics, 4_cts on placement parasitics
# with the clock wires estimated as M5, as the tree stage reads them.
# For each flop, the group is the trunk buffer above it (clkbuf_trunk_*),
# prefixed "gated" when a clock gate stands between; the lockup latches
# are a group of their own. On a tree built
# without the trunk every flop is in one group, "all"; one hung above the
# group buffers is in "above_groups". Lines: GROUP (arrival statistics at
# SS, latest, and FF, earliest), SINK (tile clock pins and clock gates),
# CLKSLEW (clock input pins over 150 ps at SS).
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(PMB_PROBE_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
if {$stage eq "5_1_grt"} {
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
# On the router's parasitics a property read before any timing update
# crashed OpenROAD (segmentation fault in Graph::pinVertices).
report_worst_slack -max
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "pmb_tile"} {
    set pin [get_pins [$inst getName]/core_clk]
  } elseif {[string match ICG* $master]} {
    set pin [get_pins [$inst getName]/CLK]
  } else {
    continue
  }
  puts [format "SINK %s SS %.1f FF %.1f slew %.1f" [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [get_property $pin slew_max_rise]]
}

set rows {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *DF* $master] && ![string match DLL* $master]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  set group {}
  set gated 0
  set net [$clock getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [[$net getFirstOutput] getInst]
    set name [$driver getName]
    if {[string match clkbuf_trunk_* $name] || [string match clkbuf_tile_* $name]} {
      set group [expr {[string match clkbuf_tile_* $name] ? "tile_nets" : [string range $name 13 end]}]
      break
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set gated 1
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    set net [$input getNet]
  }
  if {$group eq {}} {
    if {[$block findInst clkbuf_trunk_west] eq "NULL"} {
      # A tree built without the trunk (before run 023): one group.
      set group all
    } else {
      # Hung above the group buffers, as the global-route stage may hang a
      # clock gate on another tap.
      set group above_groups
    }
  }
  if {$gated} {
    set group gated/$group
  }
  if {[string match DLL* $master]} {
    set group lockup_latches
  }
  set pin [get_pins [$inst getName]/CLK]
  lappend rows [list $group [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
foreach group [lsort -unique [lmap row $rows {lindex $row 0}]] {
  set slow [lsort -real [lmap row $rows {if {[lindex $row 0] ne $group} continue; lindex $row 1}]]
  set fast [lsort -real [lmap row $rows {if {[lindex $row 0] ne $group} continue; lindex $row 2}]]
  set n [llength $slow]
  puts [format "GROUP %-16s %5d  SS %.1f %.1f %.1f  FF %.1f %.1f %.1f  (min median max)" $group $n \
    [lindex $slow 0] [lindex $slow [expr {$n / 2}]] [lindex $slow end] \
    [lindex $fast 0] [lindex $fast [expr {$n / 2}]] [lindex $fast end]]
}

set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if {$slew > 150} {
      puts [format "CLKSLEW %s %.1f" [get_full_name $pin] $slew]
      incr count
    }
  }
}
puts "CLKSLEW pins over 150 ps: $count"
