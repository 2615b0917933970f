# Runs the scan_in fan-out and scan select checks of make flat-timing on a
# small netlist (SCAN_CONE_NETLIST, module scan_cone_case) with scan_en held
# at 0 when SCAN_CONE_HOLD is 1, and ends with exit status 1 unless both
# checks pass.
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach family {INVBUF_RVT_TT_nldm_220122.lib.gz SEQ_RVT_TT_nldm_220123.lib SIMPLE_RVT_TT_nldm_211120.lib.gz} {
  read_liberty $platform/asap7sc7p5t_$family
}
read_verilog $::env(SCAN_CONE_NETLIST)
link_design scan_cone_case
create_clock -name clk -period 1000 [get_ports clk]
if {$::env(SCAN_CONE_HOLD)} { set_case_analysis 0 [get_ports scan_en] }
source [file join [file dirname [info script]] scan_cone.tcl]
lassign [scan_cone_check [get_ports scan_in]] ok text
puts "[expr {$ok ? "PASS" : "FAIL"}] scan-in fan-out: $text"
lassign [scan_select_check] selects text
puts "[expr {$selects ? "PASS" : "FAIL"}] scan selects: $text"
exit [expr {!($ok && $selects)}]
