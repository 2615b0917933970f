# INPUT CONSTRAINTS OF A TIMING VIEW
# write_timing_model gives each input pin one setup and one hold figure
# against the clock, timed with no OCV derate and a sharp edge at the pin.
# The level that uses the view applies its derates to the view's delay arcs
# but not to these checks, and it drives the pins with a real slew, so the
# figures are optimistic: on run 025's round-1 tile, scan_in[1] at SS has
# a setup of -34.6 ps in the view, -12.6 ps with the SDC's derates and
# +9.6 ps at the 63.7 ps slew that the top gives it, which is the 37.7 ps
# between the top's timing on the view (+9.0 ps) and flat timing (-28.7 ps)
# on its path from the lockup latch.
#
# pmb_view_constraints times every input pin again in the session that wrote
# the view, after it, with the SDC's derates, and writes each setup and hold
# figure as a table over the clock pin's transition (related) and the input
# pin's transition (constrained). Each input gets an input delay of 0 at
# both limits against the clock, with no clock uncertainty, so that a pin's
# setup figure is the period less its late slack and its hold figure is
# minus its early slack, the worst over every check that the pin reaches.
# Two premises are checked, and either failing stops the session:
# - The SDC holds no path exception (a multicycle would move a slack by
#   periods). The tile's SDC holds none.
# - With the derates set to 1 and sharp edges at the clock and the inputs,
#   the same timing gives back every figure that write_timing_model wrote,
#   within 0.5 ps; each view pin's figure that has no path here, or a path
#   here that has no figure in the view, fails as well.
proc pmb_view_constraints {view sdc clock related_slews constrained_slews} {
  set stream [open $sdc]
  set text [read $stream]
  close $stream
  foreach command {set_multicycle_path set_false_path set_max_delay set_min_delay set_disable_timing} {
    if {[regexp "(^|\n)\\s*$command\\M" $text]} {
      error "pmb_view_constraints: $sdc holds $command, which moves slacks by more than a check"
    }
  }
  set stream [open $view]
  set text [read $stream]
  close $stream
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "pmb_view_constraints: $view is not in picoseconds"
  }

  # TIMING
  set clk [get_clocks $clock]
  set period [get_property $clk period]
  set clock_names {}
  foreach source [get_property $clk sources] { lappend clock_names [get_full_name $source] }
  set clock_ports [get_ports $clock_names]
  set inputs [all_inputs -no_clocks]
  set names {}
  foreach port $inputs { lappend names [get_full_name $port] }
  set_input_delay -clock $clock -max 0 $inputs
  set_input_delay -clock $clock -min 0 $inputs
  set_clock_uncertainty -setup 0 $clk
  set_clock_uncertainty -hold 0 $clk
  # figures(pin,check,edge) holds one row per related slew, one value per
  # constrained slew.
  array set figures {}
  proc pmb_view_figures {inputs names period} {
    set result {}
    foreach port $inputs name $names {
      foreach edge {rise fall} {
        set late [get_property $port slack_max_$edge]
        set early [get_property $port slack_min_$edge]
        set setup [expr {[string is double -strict $late] && abs($late) < 1e20 ? $period - $late : ""}]
        set hold [expr {[string is double -strict $early] && abs($early) < 1e20 ? -$early : ""}]
        lappend result [list $name setup $edge $setup] [list $name hold $edge $hold]
      }
    }
    return $result
  }
  foreach related $related_slews {
    set_input_transition $related $clock_ports
    array unset rows
    foreach constrained $constrained_slews {
      set_input_transition $constrained $inputs
      foreach entry [pmb_view_figures $inputs $names $period] {
        lassign $entry name check edge value
        lappend rows($name,$check,$edge) $value
      }
    }
    foreach key [array names rows] { lappend figures($key) $rows($key) }
    array unset rows
  }
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set_input_transition 0 $clock_ports
  set_input_transition 0 $inputs
  array set plain {}
  foreach entry [pmb_view_figures $inputs $names $period] {
    lassign $entry name check edge value
    set plain($name,$check,$edge) $value
  }

  # VIEW
  set template pmb_constraint_template
  set related_index [join $related_slews ", "]
  set constrained_index [join $constrained_slews ", "]
  set out {}
  set pin ""
  set type ""
  set related_pin ""
  set replaced 0
  set seen {}
  set lines [split $text "\n"]
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {[regexp {^\s*lu_table_template\(} $line] && ![info exists template_written]} {
      regexp {^(\s*)} $line -> indent
      lappend out "${indent}lu_table_template($template) {" \
        "${indent}  variable_1 : related_pin_transition;" \
        "${indent}  variable_2 : constrained_pin_transition;" \
        "${indent}  index_1(\"$related_index\");" \
        "${indent}  index_2(\"$constrained_index\");" \
        "${indent}}"
      set template_written 1
    }
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} { set pin $name; set type ""; set related_pin "" }
    regexp {^\s*timing_type\s*:\s*([a-z_]+)\s*;} $line -> type
    regexp {^\s*related_pin\s*:\s*"([^"]+)"\s*;} $line -> related_pin
    if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\)\s*\{\s*$} $line -> indent edge]
        && $type in {setup_rising hold_rising}} {
      set check [expr {$type eq "setup_rising" ? "setup" : "hold"}]
      set values_line [lindex $lines [expr {$i + 1}]]
      set close_line [lindex $lines [expr {$i + 2}]]
      if {![regexp {^\s*values\("([-0-9.eE+]+)"\);\s*$} $values_line -> model]
          || ![regexp {^\s*\}\s*$} $close_line]} {
        error "pmb_view_constraints: unexpected $check group of $pin at line [expr {$i + 1}] of $view"
      }
      if {$related_pin ni $clock_names} {
        error "pmb_view_constraints: $pin's $check is related to $related_pin, not to $clock's port"
      }
      set key $pin,$check,$edge
      if {![info exists plain($key)] || $plain($key) eq ""} {
        error "pmb_view_constraints: the view gives $pin a $edge $check of $model ps, which no path here gives"
      }
      if {abs($plain($key) - $model) > 0.5} {
        error [format "pmb_view_constraints: %s %s %s is %.2f ps here and %s ps in the view" \
          $pin $edge $check $plain($key) $model]
      }
      set table {}
      foreach row $figures($key) {
        set formatted {}
        foreach value $row { lappend formatted [format %.5f $value] }
        lappend table "\"[join $formatted {, }]\""
      }
      lappend out "$indent${edge}_constraint($template) {" \
        "$indent  index_1(\"$related_index\");" \
        "$indent  index_2(\"$constrained_index\");" \
        "$indent  values([join $table ", \\\n$indent         "]);" \
        "$indent}"
      lappend seen $key
      incr replaced
      incr i 2
      continue
    }
    lappend out $line
  }
  if {![info exists template_written]} {
    error "pmb_view_constraints: no lu_table_template in $view to place the table's template beside"
  }
  foreach key [array names plain] {
    if {$plain($key) ne "" && $key ni $seen} {
      error "pmb_view_constraints: [string map {, { }} $key] has a path here and no figure in the view"
    }
  }
  if {$replaced == 0} { error "pmb_view_constraints: no setup or hold figure in $view" }
  set stream [open $view w]
  puts -nonewline $stream [join $out "\n"]
  close $stream
  puts "pmb_view_constraints: $replaced setup and hold figures of [file tail $view] written as tables over\
    clock slews {$related_slews} and input slews {$constrained_slews} ps, with the SDC's derates"
  return $replaced
}
