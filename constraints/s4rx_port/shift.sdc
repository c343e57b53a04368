source /opt/signoff/sdc.tcl

# CORE CLOCK
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROL
# Shift mode holds scan_en high, so every flop takes its scan input and the gates stay open.
set_case_analysis 1 [get_ports scan_en]

# BOUNDARY DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# PORT BUDGETS
# The tester drives and samples every port a quarter period from the edge.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 10.0 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
