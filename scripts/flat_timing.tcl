set corner $::env(FLAT_CORNER)
set checks [dict get {slow {max min} fast {min}} $corner]
set flavour [dict get {slow SS fast FF} $corner]
set failures 0

proc verdict {ok name text} {
  puts [format "%s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} { incr ::failures }
}

proc finish {} {
  puts "flat timing $::corner: [expr {$::failures ? "FAIL ($::failures)" : "PASS"}]"
  exit [expr {$::failures > 0}]
}

# INPUTS
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set tile_spef $::env(FLAT_TILE_SPEF)
set sdc $::env(FLAT_SDC)
puts "top $top_netlist [expr {$top_spef eq "" ? "(no SPEF)" : $top_spef}]"
puts "tile $tile_netlist $tile_spef"

set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach family {AO_VT_FF_nldm_211120.lib.gz INVBUF_VT_FF_nldm_220122.lib.gz OA_VT_FF_nldm_211120.lib.gz
                  SEQ_VT_FF_nldm_220123.lib SIMPLE_VT_FF_nldm_211120.lib.gz} {
    lappend libraries $platform/asap7sc7p5t_[string map [list VT $vt FF $flavour] $family]
  }
}
lappend libraries $platform/fakeram7_256x256.lib $platform/fakeram7_64x256.lib

set missing {}
foreach file [concat $libraries [list $top_netlist $tile_netlist $tile_spef $sdc]] {
  if {![file readable $file]} { lappend missing $file }
}
if {$top_spef ne "" && ![file readable $top_spef]} { lappend missing $top_spef }
verdict [expr {![llength $missing]}] inputs [expr {[llength $missing] ? "missing: [join $missing]" : "all readable"}]
if {[llength $missing]} finish

# LINK
suppress_msg 1212
foreach library $libraries { read_liberty $library }
read_verilog $tile_netlist
read_verilog $top_netlist
if {[catch {link_design -no_black_boxes buxton_pmb} message]} {
  verdict 0 link $message
  finish
}

set tiles {}
set leaves 0
set unbound {}
foreach instance [get_cells *] {
  if {[get_property $instance ref_name] eq "pmb_tile"} { lappend tiles [get_full_name $instance] }
}
foreach instance [get_cells -hierarchical *] {
  if {![$instance is_leaf]} continue
  incr leaves
  if {[$instance liberty_cell] eq "NULL"} { lappend unbound [get_full_name $instance] }
}
verdict [expr {[llength $tiles] && ![llength $unbound]}] link \
  "[llength $tiles] tiles ([join $tiles]), $leaves leaf cells, [llength $unbound] without a Liberty cell"

# PARASITICS
# Each tile copy takes the block's SPEF under its own instance path.
set spefs {}
if {$top_spef ne ""} { lappend spefs {} $top_spef }
foreach tile $tiles { lappend spefs $tile $tile_spef }
foreach {path file} $spefs {
  set options [expr {$path eq "" ? {} : [list -path $path]}]
  if {[catch {read_spef {*}$options $file} message]} { verdict 0 "spef $path" $message }
}
if {$top_spef eq ""} { verdict 0 "top parasitics" "none read, so top nets have no wire delay" }

# CONSTRAINTS
# The SDC counts the port budgets from the register that at_mean_arrival
# picks: the one nearest the mean clock arrival of the registers that it
# sees. The top's own timing (openroad, tiles and SRAMs as macros) sees the
# top's registers only; a flat netlist in sta shows it the tiles' 12,424
# registers as well, and in run 017 that put the reference 62 ps before the
# top's mean (u_tile_4/n_in[12], 665.3 ps at SS, against 727.6 ps), which
# moved every port budget by as much. So the flat run reads the SDC with
# that one call replaced by flat_reference: the top-level register nearest
# the mean late arrival of the top-level registers (SRAMs left out, as
# macros are there), so that the reference stands among the same registers
# as in the top's own timing. at_mean_arrival takes the midpoint of the
# early and late arrival; the late one serves here, since only a pin near
# the mean is sought. Any other count of the call in the SDC fails the run.
proc in_tile {name} {
  return [expr {[regexp {^([^/]+)/} $name -> head] && $head in $::tiles}]
}
proc flat_reference {clock} {
  set_propagated_clock [all_clocks]
  set pins {}
  set total 0.0
  foreach pin [all_registers -clock_pins] {
    if {[in_tile [get_full_name $pin]]} continue
    if {[string match fakeram* [get_property [$pin instance] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    lappend pins [list $pin $arrival]
    set total [expr {$total + $arrival}]
  }
  if {![llength $pins]} { error "flat_reference: no top-level register reached by $clock" }
  set mean [expr {$total / [llength $pins]}]
  set best ""
  foreach entry $pins {
    lassign $entry pin arrival
    set off [expr {abs($arrival - $mean)}]
    if {$best eq "" || $off < [lindex $best 0] || ($off == [lindex $best 0] && [get_full_name $pin] < [get_full_name [lindex $best 1]])} {
      set best [list $off $pin $arrival]
    }
  }
  lassign $best off pin arrival
  set ::flat_reference_note [format "budget reference %s: late arrival %.1f ps, mean late arrival of the top's %d registers %.1f ps" \
    [get_full_name $pin] $arrival [llength $pins] $mean]
  return [list -clock $clock -reference_pin $pin]
}

set stream [open $sdc]
set text [read $stream]
close $stream
set calls [regsub -all {\[at_mean_arrival ([^\]]+)\]} $text {[flat_reference \1]} derived]
if {$calls != 1} {
  verdict 0 constraints "$sdc holds $calls calls of at_mean_arrival, where the flat run expects one"
  finish
}
set derived_sdc [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] flat_timing_[pid].sdc]
set stream [open $derived_sdc w]
puts -nonewline $stream $derived
close $stream
set ::clock_tree_built 1
set status [catch {read_sdc $derived_sdc} message]
file delete $derived_sdc
if {$status} {
  verdict 0 constraints $message
  finish
}
set_propagated_clock [all_clocks]
puts "timed $corner ($flavour) against [file tail $sdc], [llength [all_clocks]] clocks, propagated"
puts $::flat_reference_note

# SCAN INPUTS
# The functional SDC gives the paths from the scan_in ports the shift
# period. That holds only while those ports reach nothing but scan inputs
# that the mode deselects, which the flat netlist shows down to the flops
# inside the tiles.
source [file join [file dirname [info script]] scan_cone.tcl]
lassign [scan_cone_check [get_ports -quiet {scan_in[*]}]] ok text
verdict $ok "scan-in fan-out" $text

# SCAN SELECTS
# The flow's SDC gives every SI pin and every path from scan_en the shift
# period; that is the shift mode's own timing while the functional mode
# holds every SE pin at 0, which the flat netlist shows here.
lassign [scan_select_check] ok text
verdict $ok "scan selects" $text

# ANNOTATION
# Drivers with no load (tie cells' spare outputs, clock tree dummy loads)
# have no net in the SPEF and are left out of the count.
proc has_load {pin} {
  set vertex [lindex [$pin vertices] end]
  set edges [$vertex out_edge_iterator]
  set found [$edges has_next]
  $edges finish
  return $found
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set listing [sta::redirect_string_end]
set unannotated 0
set partial 0
set examples {}
set section ""
foreach line [split $listing \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
    set section [expr {$part eq "" ? "unannotated" : "partial"}]
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $section eq ""} continue
  set pin [get_pins -quiet $name]
  if {$pin eq "" || ![has_load $pin]} continue
  incr $section
  if {[llength $examples] < 5} { lappend examples $name }
}
verdict [expr {$unannotated + $partial == 0}] annotation \
  "$unannotated unannotated and $partial partially annotated nets with loads[expr {[llength $examples] ? ", such as [join $examples {, }]" : ""}]"

# CLOCKS
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {![llength [get_property $pin clocks]]} { incr unclocked }
}
verdict [expr {$unclocked == 0}] clocks "$unclocked register clock pins without a clock"

# SLEW AND CAPACITANCE
# The flat design holds every cell behind a tile's pins, so it sees the slew
# that the top brings to them against those cells' own limits, which a
# tile's timing view hides unless it carries them.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators -digits 1
set listing [sta::redirect_string_end]
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
set examples {}
foreach line [split $listing \n] {
  if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)} $line -> pin limit value slack]} {
    if {[llength $examples] < 5} { lappend examples "$pin $value against $limit" }
  }
}
verdict [expr {$slews + $caps == 0}] "slew and capacitance" \
  "$slews pins over their slew limit, $caps over their capacitance limit[expr {[llength $examples] ? ", such as [join $examples {, }]" : ""}]"

# SLACK
proc tile_of {name} {
  if {[regexp {^([^/]+)/} $name -> head] && $head in $::tiles} { return $head }
  return ""
}

set tile_starts {}
foreach pin [all_registers -clock_pins] {
  if {[tile_of [get_full_name $pin]] ne ""} { lappend tile_starts $pin }
}
set tile_ends {}
set top_ends {}
set tile_outputs {}
foreach pin [sta::endpoints] {
  if {[tile_of [get_full_name $pin]] ne ""} { lappend tile_ends $pin } else { lappend top_ends $pin }
}
foreach tile $tiles {
  foreach pin [get_pins $tile/*] {
    if {[get_property $pin direction] eq "output"} { lappend tile_outputs $pin }
  }
}
puts "[llength $tile_starts] register clock pins and [llength $tile_ends] of [sta::endpoint_count] endpoints inside tiles"

# Worst slack at each endpoint over the paths that the options select, as a
# dict of endpoint name to {slack startpoint}.
proc endpoint_slacks {side args} {
  set found {}
  foreach end [find_timing_paths -path_delay $side -endpoint_path_count 1 -group_path_count 10000000 {*}$args] {
    if {[$end is_unconstrained]} continue
    set name [get_full_name [$end pin]]
    set slack [$end slack]
    if {![dict exists $found $name] || $slack < [lindex [dict get $found $name] 0]} {
      dict set found $name [list $slack [get_full_name [[[$end path] start_path] pin]]]
    }
  }
  return $found
}

proc summary {slacks} {
  set worst ""
  set total 0.0
  set violations 0
  dict for {end entry} $slacks {
    lassign $entry slack start
    if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $start $end] }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr violations
    }
  }
  return [list $worst $total $violations [dict size $slacks]]
}

proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

proc judge {side group slacks} {
  lassign [summary $slacks] worst total violations count
  set check [dict get {max setup min hold} $side]
  if {$worst eq ""} {
    verdict 0 "$check $group" "no constrained paths found"
    return
  }
  lassign $worst slack start end
  verdict [expr {$slack >= 0}] "$check $group" \
    "WNS [ps $slack] ps, TNS [ps $total] ps, $violations of $count endpoints failing, worst $start -> $end"
}

foreach side $checks {
  set check [dict get {max setup min hold} $side]
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
  if {![llength $ends]} {
    verdict 0 "$check all" "no constrained paths found"
    continue
  }
  set path [[lindex $ends 0] path]
  verdict [expr {$worst >= 0}] "$check all" \
    "WNS [ps $worst] ps, TNS [ps $total] ps, worst [get_full_name [[$path start_path] pin]] -> [get_full_name [$path pin]]"

  set touching [endpoint_slacks $side -to $tile_ends]
  set touching [dict merge $touching [endpoint_slacks $side -from $tile_starts -to $top_ends]]
  judge $side "tile start or end" $touching

  # A loop out of a tile and back into the same one also counts here.
  set crossing [endpoint_slacks $side -from $tile_starts -through $tile_outputs -to $tile_ends]
  judge $side tile-to-tile $crossing
}

finish
