# PORT BUFFERS AT THEIR PINS
# buffer_ports gives every signal port a buffer (inputN, outputN), and
# global placement may leave it anywhere between the port's logic and its
# pin: on run 027's tile the buffer of dn_valid stood 72 um from its pin,
# with 10.7 fF of wire between them. The tile's timing view ends each
# clock-to-output arc at the buffer's output pin, so the top never saw that
# wire's slew: flat timing read 339.1 ps at u_tile_4/hold4071/A (behind
# u_tile_3's dn_valid) where the top's own timing read 218 ps at the pin
# (runs/030_port_buffers.rst). Each port buffer is moved here next to its
# pin after global placement; repair then works on the wire between the
# logic and the buffer, inside the tile, and legalization puts the buffer
# in the nearest free site.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set moved 0
set farthest 0.0
set farthest_name ""
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_ports
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  if {![regexp {^(input|output)\d+$} [$inst getName]]} continue
  lassign [$bterm getFirstPinLocation] found px py
  if {!$found} {
    utl::error FLW 843 "port buffers: port [$bterm getName] has no placed pin"
  }
  set master [$inst getMaster]
  set w [$master getWidth]
  set h [$master getHeight]
  set x [expr {min(max($px - $w / 2, [$core xMin]), [$core xMax] - $w)}]
  set y [expr {min(max($py - $h / 2, [$core yMin]), [$core yMax] - $h)}]
  lassign [$inst getLocation] x0 y0
  set distance [expr {(abs($x - $x0) + abs($y - $y0)) / $dbu}]
  if {$distance > $farthest} {
    set farthest $distance
    set farthest_name [$inst getName]
  }
  $inst setLocation $x $y
  incr moved
}
# Every signal port but the clock, which buffer_ports leaves to the tree,
# has its buffer.
if {$moved != $signal_ports - 1} {
  utl::error FLW 844 "port buffers: $moved buffers found for $signal_ports signal ports, one fewer expected"
}
utl::info FLW 845 [format "port buffers: %d moved to their pins, the farthest %s by %.1f um" \
  $moved $farthest_name $farthest]
