# Procedures and settings shared by the post-route sessions (eco.tcl,
# eco_apply.tcl, eco_insert.tcl, eco_route.tcl, m9_patch.tcl).

# ROUNDS
# The post-route stage runs twice: round 1 on the detailed router's result,
# round 2 on round 1's routed database. Round 1 estimated the nets that it
# changed from their placement, and after routing its hold repair came out
# up to 16.6 ps worse and setup up to 20 ps worse than that estimate (run
# 018), so round 2 repairs with wider margins on round 1's extracted wires.
set pmb_eco_round [expr {[info exists ::env(PMB_ECO_ROUND)] ? $::env(PMB_ECO_ROUND) : 1}]
# Round 3 only swaps thresholds (eco.tcl, eco_apply.tcl) on round 2's
# routed database: setup paths as in every round, the clock drivers of port
# registers that came out late, and data cells on hold paths to a slower
# variant, against port budgets read again on the routed layout.
if {$pmb_eco_round ni {1 2 3}} {
  utl::error FLW 770 "PMB_ECO_ROUND is $pmb_eco_round, not 1, 2 or 3"
}
set pmb_eco_stem [dict get {1 5_4_eco 2 5_5_eco 3 5_6_eco} $pmb_eco_round]
set pmb_eco_input [dict get {1 5_3_fillcell.odb 2 5_4_eco_routed.odb 3 5_5_eco_routed.odb} $pmb_eco_round]
set pmb_eco_setup_margin [dict get {1 5 2 15 3 15} $pmb_eco_round]
set pmb_eco_hold_margin [dict get {1 8 2 20 3 20} $pmb_eco_round]
# The database that the M9 patches go on: the last round's.
set pmb_eco_final [dict get {1 5_4_eco_routed.odb 2 5_5_eco_routed.odb 3 5_6_eco_swap.odb} $pmb_eco_round]

# Worst and total negative slack from the paths themselves, since the
# timer's cached worst slack goes stale after replace_cell.
proc pmb_slack {side corner} {
  set worst ""
  set total 0.0
  foreach end [find_timing_paths -path_delay $side -corner $corner -sort_by_slack \
                 -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    set total [expr {$total + $slack}]
  }
  if {$worst eq ""} {
    set end [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack -group_path_count 1] 0]
    set worst [get_property $end slack]
  }
  return [list $worst $total]
}

proc pmb_summary {report label} {
  lassign [pmb_slack max slow] setup_wns setup_tns
  lassign [pmb_slack min fast] hold_wns hold_tns
  foreach {name value} [list setup_wns_slow_ps $setup_wns setup_tns_slow_ps $setup_tns \
                          hold_wns_fast_ps $hold_wns hold_tns_fast_ps $hold_tns] {
    puts $report [format "%s %s %.1f" $label $name $value]
  }
  puts $report "$label setup_failing_endpoints [sta::endpoint_violation_count max]"
  puts $report "$label hold_failing_endpoints [sta::endpoint_violation_count min]"
  puts $report "$label max_slew_violations [sta::max_slew_violation_count]"
  flush $report
}
# As in post_cts.tcl: a net is ungated when buffers alone lead from it up to
# the clock port.
proc pmb_ungated {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr {$net ne "NULL"}]
}

# THRESHOLD VARIANTS
# The cells that the flow may not use, once the libraries are read.
proc pmb_read_dont_use {} {
  global dont_use
  set dont_use {}
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    foreach pattern $::env(DONT_USE_CELLS) {
      foreach cell [get_lib_cells -quiet */$pattern] {
        dict set dont_use [get_name $cell] 1
      }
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

# The next faster or slower variant of a master with the same shape, or "".
proc pmb_faster {master} {
  return [pmb_variant $master {R L L SL}]
}
proc pmb_slower {master} {
  return [pmb_variant $master {SL L L R}]
}
proc pmb_variant {master next} {
  global dont_use
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem vt] || ![dict exists $next $vt]} {
    return ""
  }
  set variant $stem[dict get $next $vt]
  set candidate [[ord::get_db] findMaster $variant]
  if {$candidate eq "NULL" || [dict exists $dont_use $variant]} {
    return ""
  }
  if {[pmb_shape $candidate] ne [pmb_shape $master]} {
    return ""
  }
  return $candidate
}

