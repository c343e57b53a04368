name,figure,value
s4rx_port,bench_idle_end_ns,30764.9
s4rx_port,bench_idle_start_ns,5336.3
s4rx_port,bench_port_gbps,15.105
s4rx_port,bench_window_end_ns,53975.1
s4rx_port,bench_window_start_ns,13316.9
s4rx_port,cell_area_um2,483226
s4rx_port,core_area_um2,1.45356e+06
s4rx_port,die_area_um2,1.47892e+06
s4rx_port,excepted_endpoints,0
s4rx_port,exceptions,2
s4rx_port,hold_slack_ns,0.03139
s4rx_port,period_ns,8.474
s4rx_port,power_mw,24.0402
s4rx_port,setup_slack_ns,0.745686
s4rx_port,synth_cells,16857
s4rx_port,timed_endpoints,24420
s4rx_port,wire_length_um,1.61117e+06
