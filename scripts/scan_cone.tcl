# Fan-out of the scan_in ports in the functional mode, for the multicycle
# that the functional SDC gives the paths from them. The exception holds only
# while every endpoint that a scan_in port reaches is the SI pin of a scan
# flop (a Liberty cell with an SE pin) whose SE pin the mode's case analysis
# holds at logic 0, so that the flop never selects that input. Any other
# endpoint (a D pin, an output port, a latch, a macro pin), a port that
# reaches nothing, or an SE pin at any other value fails.
# scan_cone_check returns {ok text}.
proc scan_cone_pin {instance name} {
  set pins [$instance pin_iterator]
  set found ""
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[get_property $pin lib_pin_name] eq $name} { set found $pin }
  }
  $pins finish
  return $found
}

# The fan-out is walked on the timing graph through wires and combinational
# arcs; a pin with no arc out is an endpoint, and any other arc out (a latch,
# a macro's own arcs) ends the walk as a fault.
proc scan_cone_ends {port failures_var} {
  upvar $failures_var failures
  set start [lindex [[sta::get_port_pin $port] vertices] 0]
  set todo [list $start]
  set seen [dict create]
  set ends {}
  while {[llength $todo]} {
    set vertex [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    set pin [$vertex pin]
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set edges [$vertex out_edge_iterator]
    set outs 0
    while {[$edges has_next]} {
      set edge [$edges next]
      incr outs
      set role [$edge role]
      if {$role eq "wire" || $role eq "combinational"} {
        lappend todo [$edge to]
      } else {
        lappend failures "[get_full_name $port] reaches $name, which has a '$role' arc"
      }
    }
    $edges finish
    if {!$outs} { lappend ends $pin }
  }
  return $ends
}

proc scan_cone_check {ports} {
  if {![llength $ports]} { return [list 0 "no scan_in ports found"] }
  set failures {}
  set endpoints 0
  foreach port $ports {
    set ends [scan_cone_ends $port failures]
    if {![llength $ends]} {
      lappend failures "[get_full_name $port] reaches no endpoint"
      continue
    }
    foreach pin $ends {
      incr endpoints
      set name [get_full_name $pin]
      if {[$pin is_top_level_port]} {
        lappend failures "[get_full_name $port] reaches the port $name"
        continue
      }
      set instance [$pin instance]
      if {[$instance liberty_cell] eq "NULL"} {
        lappend failures "[get_full_name $port] reaches $name, which has no Liberty cell"
        continue
      }
      set select [scan_cone_pin $instance SE]
      if {[get_property $pin lib_pin_name] ne "SI" || $select eq ""} {
        lappend failures "[get_full_name $port] reaches $name, not the SI pin of a scan flop"
        continue
      }
      set value [sta::pin_sim_logic_value $select]
      if {$value ne "0"} {
        lappend failures "[get_full_name $port] reaches $name, whose SE pin is at '$value', not 0"
      }
    }
  }
  if {[llength $failures]} {
    return [list 0 "[llength $failures] faults, such as [join [lrange $failures 0 4] {; }]"]
  }
  return [list 1 "[llength $ports] scan_in ports reach $endpoints endpoints, each the SI pin of a scan flop with SE held at 0"]
}

# Scan selects in the functional mode, for the multicycles that the flow's
# SDC (PMB_SCAN_FREE) gives every SI pin and every path from scan_en. The
# flow times the union of both modes, and those paths carry data only in
# shift mode, which runs at 10 ns; so their ten cycles are the shift mode's
# own timing only while no flop selects its scan input in the functional
# mode. This holds when every SE pin of a Liberty cell (scan flops and clock
# gates) is at logic 0 under the mode's case analysis. An SE pin at any
# other value, a scan flop without an SE pin, or no SE pin at all fails.
# scan_select_check returns {ok text}.
proc scan_select_check {} {
  set failures {}
  set selects 0
  set flops 0
  set gates 0
  foreach pin [get_pins -quiet -hierarchical */SE] {
    set instance [$pin instance]
    if {[$instance liberty_cell] eq "NULL"} continue
    incr selects
    if {[scan_cone_pin $instance SI] ne ""} { incr flops } else { incr gates }
    set value [sta::pin_sim_logic_value $pin]
    if {$value ne "0"} {
      lappend failures "[get_full_name $pin] is at '$value', not 0"
    }
  }
  foreach pin [get_pins -quiet -hierarchical */SI] {
    set instance [$pin instance]
    if {[$instance liberty_cell] eq "NULL"} continue
    if {[scan_cone_pin $instance SE] eq ""} {
      lappend failures "[get_full_name $pin] belongs to a cell without an SE pin"
    }
  }
  if {!$selects} { return [list 0 "no SE pins found"] }
  if {[llength $failures]} {
    return [list 0 "[llength $failures] faults, such as [join [lrange $failures 0 4] {; }]"]
  }
  return [list 1 "$selects SE pins ($flops scan flops, $gates clock gates), each held at 0"]
}
