# ROUND 3'S THRESHOLD SWAPS ON THE SLEW REPAIR'S ROUTE
# The slew repair (eco_slew.tcl, eco_slew_route.tcl) routes every signal
# net again after round 3, and the clock and data wires come out a little
# different: in run 028 sign-off read setup -1.6 ps at SS on one input-port
# path (s_axis_tdata[10] to u_stream_in.const_data[10]), whose capture
# register's clock driver round 3 had made faster. This session runs round
# 3's chooser (eco.tcl with PMB_ECO_ROUND=3: the SDC read again for the port
# budgets, setup swaps with 10 ps kept into tile pins, late port-register
# clock drivers, hold swaps) on the slew repair's routed database, under
# the stem 5_8_eco. It writes the swaps as commands (5_8_eco_swaps.tcl);
# the final stage's hook (final_rc.tcl) makes them, since a swap keeps
# every pin and wire where it was.
#
# The setup swaps take every path under 5 ps here, not under 0 ps as in
# round 3: on this database the chooser's own view gave the worst setup
# path +0.5 ps where sign-off read -1.6 ps (run 028), a spread of 2.1 ps
# between both corners loaded here and one at a time at sign-off.
if {![info exists ::env(PMB_ECO_ROUND)] || $::env(PMB_ECO_ROUND) != 3} {
  error "eco_final_swap.tcl runs round 3's chooser: set PMB_ECO_ROUND=3"
}
set source [open flow/buxton_pmb/eco.tcl]
set text [read $source]
close $source
set anchor "source flow/buxton_pmb/eco_common.tcl\n"
if {[string first $anchor $text] < 0} {
  error "eco.tcl no longer sources eco_common.tcl where this session sets its files"
}
set setup_paths "-endpoint_path_count 1 -slack_max 0\] outputs\]"
if {[string first $setup_paths $text] < 0} {
  error "eco.tcl no longer chooses its setup paths where this session widens the margin"
}
set text [string map [list $anchor "${anchor}set pmb_eco_stem 5_8_eco\nset pmb_eco_input 5_route.odb\n" \
                        $setup_paths "-endpoint_path_count 1 -slack_max 5\] outputs\]"] $text]
uplevel #0 $text
