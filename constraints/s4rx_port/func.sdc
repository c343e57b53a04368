source /opt/signoff/sdc.tcl

# CORE CLOCK
create_clock -name core_clk -period 8.474 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROL
# scan_en is held low for functional timing. The layout flow sets SCAN_EN_FREE so that
# repair also sees the shift paths between flops and fixes their hold.
if {![info exists ::env(SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# BOUNDARY DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# PORT BUDGETS
set outside [at_mean_arrival core_clk]

# PHY receive word
set phy_inputs [get_ports {phy_valid phy_data[*] phy_chan[*] phy_sop phy_eop phy_bytes[*] phy_abort phy_dip4_err}]
set_input_delay {*}$outside -max 4.3 $phy_inputs
set_input_delay {*}$outside -min 0.0 $phy_inputs

# FIFO status to the PHY
set_output_delay {*}$outside -max 4.3 [get_ports {fs_stat[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {fs_stat[*]}]

# NP core
set np_outputs [get_ports {np_valid np_data[*] np_chan[*] np_sop np_eop np_bytes[*] np_mark}]
set_output_delay {*}$outside -max 3.6 $np_outputs
set_output_delay {*}$outside -min 0.0 $np_outputs
set_input_delay {*}$outside -max 3.6 [get_ports np_ready]
set_input_delay {*}$outside -min 0.0 [get_ports np_ready]

# Configuration bus, statistics and reset through the band's register stages
set band_inputs [get_ports {cfg_req cfg_wr cfg_addr[*] cfg_wdata[*] st_credit core_rst_n}]
set band_outputs [get_ports {cfg_ack cfg_rdata[*] st_valid st_chan[*] st_discard st_count[*] st_bytes[*]}]
set_input_delay {*}$outside -max 2.5 $band_inputs
set_input_delay {*}$outside -min 0.0 $band_inputs
set_output_delay {*}$outside -max 2.5 $band_outputs
set_output_delay {*}$outside -min 0.0 $band_outputs

# Scan ports, budgeted like the band's signals
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 2.5 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 2.5 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
