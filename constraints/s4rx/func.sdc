# CLOCKS
create_clock -name core_clk -period 8.474 [get_ports core_clk]
create_clock -name fab_clk -period 10.0 [get_ports fab_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Functional mode holds the test mode low, so each reset passes its synchronizer.
set_case_analysis 0 [get_ports test_mode]

# scan_en is held low for functional timing. The layout flow sets SCAN_EN_FREE, so that repair also sees the
# shift paths between flops, mends their hold and buffers the scan enable like any other input.
if {![info exists ::env(SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# PHY INTERFACE
set phy_inputs [get_ports {phy*}]
set_input_delay {*}$core_outside -max 3.8 $phy_inputs
set_input_delay {*}$core_outside -min 0.0 $phy_inputs

set fifo_status [get_ports {fs*_stat*}]
set_output_delay {*}$core_outside -max 3.8 $fifo_status
set_output_delay {*}$core_outside -min 0.0 $fifo_status

# NP INTERFACE
set np_inputs [get_ports {np*_ready}]
set_input_delay {*}$core_outside -max 3.4 $np_inputs
set_input_delay {*}$core_outside -min 0.0 $np_inputs

set np_outputs [get_ports {np*_valid np*_data* np*_chan* np*_sop np*_eop np*_bytes* np*_mark}]
set_output_delay {*}$core_outside -max 3.4 $np_outputs
set_output_delay {*}$core_outside -min 0.0 $np_outputs

# AHB INTERFACE
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set_input_delay {*}$fab_outside -max 5.0 $ahb_inputs
set_input_delay {*}$fab_outside -min 0.0 $ahb_inputs

set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_output_delay {*}$fab_outside -max 5.0 $ahb_outputs
set_output_delay {*}$fab_outside -min 0.0 $ahb_outputs

# RESETS
# Both resets are asynchronous and each enters its own synchronizer. They are bounded to one core period, and
# removal is not checked because the synchronizer takes the release.
set reset_inputs [get_ports {core_rst_n fab_rst_n}]
set_max_delay 8.474 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# CLOCK CROSSINGS
# core_clk and fab_clk are asynchronous. The handshake holds address, data and read data while its request or
# acknowledge is up, so each crossing path only has to settle within one core period, and hold does not apply.
set_max_delay 8.474 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay 8.474 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# SCAN
# The scan ports are idle in functional mode and get a quarter of their domain's period, so that every port is
# timed. Chain 19 belongs to the fabric domain.
set core_scan_inputs [lmap port [get_ports {scan_in*}] { if {[get_full_name $port] eq "scan_in\[19\]"} continue; set port }]
if {[info exists ::env(SCAN_EN_FREE)]} {
  lappend core_scan_inputs [get_ports scan_en]
}
set_input_delay {*}$core_outside -max 2.1 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_input_delay {*}$fab_outside -max 2.5 [get_ports {scan_in[19]}]
set_input_delay {*}$fab_outside -min 0.0 [get_ports {scan_in[19]}]

set core_scan_outputs [lmap port [get_ports {scan_out*}] { if {[get_full_name $port] eq "scan_out\[19\]"} continue; set port }]
set_output_delay {*}$core_outside -max 2.1 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_output_delay {*}$fab_outside -max 2.5 [get_ports {scan_out[19]}]
set_output_delay {*}$fab_outside -min 0.0 [get_ports {scan_out[19]}]
