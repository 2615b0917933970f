set block [ord::get_db_block]
set chain_count [expr {[info exists ::env(PMB_SCAN_CHAINS)] ? $::env(PMB_SCAN_CHAINS) : 1}]
set exclude [expr {[info exists ::env(PMB_SCAN_EXCLUDE)] ? $::env(PMB_SCAN_EXCLUDE) : {}}]

# SEED PLACEMENT
# With every pin fixed in the floorplan, ORFS skips its placement without pins.
# The chain order needs the flops' places, so that placement is run here.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[lsearch -glob $exclude [$inst getName]] >= 0} continue
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  lappend flops [list $inst $x $y]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  utl::error FLW 721 "scan stitch: $flop_count scan flops for $chain_count chains"
}

# CHAIN ORDER
# Chain k takes the k-th horizontal band of flops, counted from the south, as
# scan_in[k] and scan_out[k] lie on the west and east edges in that order.
# Inside a band the chain snakes through columns from west to east.
set by_height [lsort -real -index 2 $flops]
set column_width 5.0
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set keyed {}
  foreach flop [lrange $by_height $first $last] {
    lassign $flop inst x y
    set column [expr {int($x / $column_width)}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $height $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  lappend chains $ordered
}

# STITCH
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 722 "scan stitch: no port $name"
  }
  return [$bterm getNet]
}

proc output_net {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $pin connect $net
  }
  return $net
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set ordered [lindex $chains $chain]
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst $ordered {
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
  }

  # scan_out comes from a tie cell until now; it is moved to the last QN.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$out_port getNet]
  $out_port disconnect
  $out_port connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set sinks 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    if {$sinks == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  utl::info FLW 723 "scan stitch: chain $chain has [llength $ordered] flops"
}
