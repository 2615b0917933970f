# CLOCK
set period 1000
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MODE
# scan_en is held low in this mode. The flow reads this file with
# PMB_SCAN_FREE set and leaves scan_en free, so that repair also sees the
# shift paths.
if {![info exists ::env(PMB_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry a wider derate.
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# BOUNDARY
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# INPUT STREAM
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*] m_axis_tready}]
set_input_delay {*}$outside -max 450 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs

# OUTPUT STREAM
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*] s_axis_tready}]
set_output_delay {*}$outside -max 400 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# SCAN
set control_budget [expr {0.4 * $period}]
set_input_delay {*}$outside -max $control_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $control_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# With scan_en free in the flow, its fan-out to every scan flop and clock
# gate would be timed at 1 GHz. scan_en changes only around shifting, which
# runs at 10 ns, so its setup gets ten cycles and its hold check stays on
# the launch edge.
if {[info exists ::env(PMB_SCAN_FREE)]} {
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}

# The same holds for the scan inputs of the flops once they are stitched.
# At 1 GHz their setup would cap the hold repair on them, though a scan
# input is only selected while shifting. Their hold check stays on the
# launch edge, as in shift mode.
if {[info exists ::env(PMB_SCAN_FREE)]} {
  set scan_inputs [get_pins -quiet -hierarchical */SI]
  if {[llength $scan_inputs]} {
    set_multicycle_path -setup 10 -to $scan_inputs
    set_multicycle_path -hold 9 -to $scan_inputs
  }
}

# With scan_en held low, no flop selects its scan input, so the scan_in ports
# carry no data that this mode captures. They reach only the scan inputs of
# the chains' first flops (make flat-timing proves it on the final netlists:
# every endpoint that they reach is the SI pin of a scan flop whose SE pin
# is held at 0 here). Their setup gets the ten cycles of the shift period, at
# which the shift mode times them, and their hold check stays on the launch
# edge. The flow already gives every SI pin these ten cycles.
if {![info exists ::env(PMB_SCAN_FREE)]} {
  set_multicycle_path -setup 10 -from [get_ports {scan_in[*]}]
  set_multicycle_path -hold 9 -from [get_ports {scan_in[*]}]
}

# RESET
# rst_n is asynchronous to core_clk and reaches only the first stage of the
# reset synchronizer. Its wire is bounded like a control input, and it has
# no hold check because the synchronizer resolves its timing.
set_max_delay $control_budget -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
