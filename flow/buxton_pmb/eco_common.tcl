# Procedures shared by the post-route repair sessions (eco.tcl,
# eco_insert.tcl).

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
