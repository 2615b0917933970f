# TOP SCAN CHAINS
# Chain k runs scan_in[k] -> chain 0 of tile k -> lockup latch -> chain 1 of
# tile k -> lockup latch -> the k-th share of the top's own scan flops ->
# scan_out[k]. The tile part and both latches are in the RTL; this hook
# stitches the top's flops between the second latch and scan_out[k], after
# the first global placement, so that each share is one compact band.
set block [ord::get_db_block]
set chain_count 8
set exclude [expr {[info exists ::env(PMB_SCAN_EXCLUDE)] ? $::env(PMB_SCAN_EXCLUDE) : {}}]

# The array gap's mouth keeps a low density through both placements.
source flow/buxton_pmb/mouth_blockage.tcl

# SEED PLACEMENT
# With every pin fixed in the floorplan, ORFS skips its placement without pins.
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

# The output unit's flops go beside their pins before the chains are cut.
source flow/buxton_pmb/output_place.tcl

# FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[lsearch -glob $exclude [$inst getName]] >= 0} continue
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    utl::error FLW 731 "top scan stitch: [$inst getName] is already stitched"
  }
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  lappend flops [list $inst $x $y]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  utl::error FLW 732 "top scan stitch: $flop_count scan flops for $chain_count chains"
}

# ORDER
# Flops under different clock gates are clocked up to 200 ps apart, and a
# shift path from an early to a late domain needs that much hold repair. The
# flops are therefore ordered by domain first, the ungated ones (clocked
# last) ahead of the gated ones, and inside a domain in one snake through
# columns 5 um wide, west to east, up one column and down the next. The list
# is cut into eight shares whose sizes differ by one flop at most, so that a
# chain crosses few domains.
proc pmb_clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return [[$driver getInst] getName]
    }
    if {![string match BUF* [$master getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return "?"
}

set column_width 5.0
set keyed {}
set domains {}
foreach flop $flops {
  lassign $flop inst x y
  set domain [pmb_clock_domain $inst]
  dict incr domains $domain
  set column [expr {int($x / $column_width)}]
  set height [expr {$column % 2 ? -$y : $y}]
  lappend keyed [list $domain $column $height $inst]
}
set snake {}
set ordered [lsort -real -index 2 $keyed]
set ordered [lsort -integer -index 1 $ordered]
foreach entry [lsort -dictionary -index 0 $ordered] {
  lappend snake [lindex $entry 3]
}
utl::info FLW 737 "top scan stitch: [dict size $domains] clock domains, [dict get $domains {}] ungated flops"
if {[dict exists $domains ?]} {
  utl::error FLW 738 "top scan stitch: [dict get $domains ?] flops with a clock from neither the port nor a clock gate"
}

proc top_output_net {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $pin connect $net
  }
  return $net
}

# STITCH
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set share [lrange $snake $first $last]

  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$out_port eq "NULL"} {
    utl::error FLW 733 "top scan stitch: no port scan_out\[$chain\]"
  }
  set previous [$out_port getNet]
  if {$previous eq "NULL"} {
    utl::error FLW 734 "top scan stitch: scan_out\[$chain\] has no net"
  }
  # The port's net must come from the chain's second lockup latch, through
  # buffers at most.
  set net $previous
  set driver NULL
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$driver eq "NULL" || ![string match DLL* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 735 "top scan stitch: scan_out\[$chain\] is not driven by a lockup latch"
  }

  # The net keeps the port's name unless renamed, and a netlist written
  # before the ports are buffered would then tie it to the port.
  $out_port disconnect
  $previous rename "scan_lockup_out_$chain"
  foreach inst $share {
    [$inst findITerm SI] connect $previous
    set previous [top_output_net $block $inst]
  }
  $out_port connect $previous
  utl::info FLW 736 "top scan stitch: chain $chain has [llength $share] top flops"
}
