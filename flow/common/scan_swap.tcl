set block [ord::get_db_block]
set db [ord::get_db]
set enable_name [expr {[info exists ::env(PMB_SCAN_ENABLE)] ? $::env(PMB_SCAN_ENABLE) : "scan_en"}]
set exclude [expr {[info exists ::env(PMB_SCAN_EXCLUDE)] ? $::env(PMB_SCAN_EXCLUDE) : {}}]

# Exclusions are glob patterns, matched against each instance name.
proc scan_excluded {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set enable_net [$block findNet $enable_name]
if {$enable_net eq "NULL"} {
  utl::error FLW 711 "scan swap: no net $enable_name"
}

# SWAP
# odb swaps masters only between equal pin lists, and SDFH has two pins more
# than DFFHQN. Each flop is destroyed and created again under its own name.
# SI stays open until the chains are stitched after placement.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} continue
  set name [$inst getName]
  if {[scan_excluded $name $exclude]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 712 "scan swap: no SDFHx${drive}_ASAP7_75t_${vt} in the libraries"
  }

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set origin [$inst getOrigin]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $enable_net
  if {$status ne "NONE"} {
    $flop setOrigin {*}$origin
    $flop setOrient $orient
    $flop setPlacementStatus $status
  }
  incr swapped
}

global_connect
utl::info FLW 713 "scan swap: $swapped flops to SDFH, $kept left out"

# No plain flop may remain outside the exclusions.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name] && ![scan_excluded [$inst getName] $exclude]} {
    utl::error FLW 714 "scan swap: [$inst getName] is still $master_name"
  }
}
