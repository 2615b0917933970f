# SLEW LIMIT OF A TIMING VIEW
# write_timing_model gives a view's pins no max_transition, so a level that
# uses the view bounds neither in repair nor at sign-off the slew at its
# pins, and OpenSTA applies a library's default_max_transition to output
# pins only. pmb_view_slew_limit writes max_transition on every input pin
# (and bus) of the view, at the limit of the cells behind them: the
# default_max_transition of the corner's ASAP7 INVBUF library, which every
# ASAP7 cell library of that corner shares (320 ps at SS, TT and FF). It
# fails when the library holds no such limit or the view has no input pin.
proc pmb_cell_slew_limit {library} {
  set stream [open "|gzip -dcf $library"]
  set text [read $stream]
  close $stream
  if {![regexp {default_max_transition\s*:\s*([0-9.]+)\s*;} $text -> limit]} {
    error "pmb_cell_slew_limit: no default_max_transition in $library"
  }
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "pmb_cell_slew_limit: $library is not in picoseconds"
  }
  return $limit
}

proc pmb_view_slew_limit {view limit} {
  set stream [open $view]
  set text [read $stream]
  close $stream
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "pmb_view_slew_limit: $view is not in picoseconds"
  }
  set count [regsub -all {\n(\s*)direction : input;} $text "\n\\1direction : input;\n\\1max_transition : $limit;" text]
  if {$count == 0} { error "pmb_view_slew_limit: no input pin in $view" }
  set stream [open $view w]
  puts -nonewline $stream $text
  close $stream
  puts "pmb_view_slew_limit: max_transition $limit ps on $count input pins and buses of [file tail $view]"
  return $count
}
