# CLOCKS
# The tester shifts both domains at 25 MHz.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name fab_clk -period 40.0 [get_ports fab_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Shift mode holds the scan enable and the test mode high. Every reset then follows its port, so the
# resets are timed as ordinary inputs from the tester.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# FABRIC DOMAIN PORTS
# Chain 19 holds the fabric domain's flops, so its scan ports go with the AHB ports.
set fab_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready fab_rst_n scan_in[19]}]
set_input_delay {*}$fab_outside -max 10.0 $fab_inputs
set_input_delay {*}$fab_outside -min 0.0 $fab_inputs

set fab_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp scan_out[19]}]
set_output_delay {*}$fab_outside -max 10.0 $fab_outputs
set_output_delay {*}$fab_outside -min 0.0 $fab_outputs

# CORE DOMAIN PORTS
set core_inputs [get_ports {phy* np*_ready core_rst_n scan_en test_mode}]
lappend core_inputs {*}[lmap port [get_ports {scan_in*}] { if {[get_full_name $port] eq "scan_in\[19\]"} continue; set port }]
set_input_delay {*}$core_outside -max 10.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs

set core_outputs [get_ports {fs* np*_valid np*_data* np*_chan* np*_sop np*_eop np*_bytes* np*_mark}]
lappend core_outputs {*}[lmap port [get_ports {scan_out*}] { if {[get_full_name $port] eq "scan_out\[19\]"} continue; set port }]
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# CLOCK CROSSINGS
# No chain crosses between the domains. Paths from the registers of one domain to the other keep the
# functional bound, because the two clocks still come from unrelated sources. A tester input of one domain
# that reaches the other (core_rst_n into the AHB slave's core-ready synchronizer) is timed against the shift
# period like every other port, since the bound leaves no room beside its 10 ns input delay.
set_max_delay 8.474 -ignore_clock_latency -from [all_registers -clock core_clk] -to [get_clocks fab_clk]
set_max_delay 8.474 -ignore_clock_latency -from [all_registers -clock fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
