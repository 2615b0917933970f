source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SCAN ENABLE
# Held low in this mode. The flow reads this file with PMB_SCAN_FREE set and
# leaves scan_en free, so that repair also sees the shift paths.
if {![info exists ::env(PMB_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set inputs [all_inputs]
set outputs [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
set_load 5 $outputs

# PORT BUDGETS
# Every input lands on a flop and every output leaves one, and a neighbour tile
# sits one channel away. The input minimum of -20 ps covers the skew between
# the clock pins of neighbouring tiles.
set outside [at_mean_arrival core_clk]
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 400 $data_inputs
set_input_delay {*}$outside -min -20 $data_inputs
set_output_delay {*}$outside -max 400 $outputs
set_output_delay {*}$outside -min 0 $outputs
