name,figure,value
s4rx,bench_idle_end_ns,30764.9
s4rx,bench_idle_start_ns,5336.3
s4rx,bench_port_gbps,15.105
s4rx,bench_port_in_gbps,14.675
s4rx,bench_window_end_ns,53975.1
s4rx,bench_window_start_ns,13316.9
s4rx,cell_area_um2,181360
s4rx,core_area_um2,7.57689e+06
s4rx,die_area_um2,7.64249e+06
s4rx,excepted_endpoints,359
s4rx,exceptions,14
s4rx,hold_slack_ns,0.062606
s4rx,max_delays_ns,8.474
s4rx,period_ns,8.474
s4rx,power_mw,63.8288
s4rx,setup_slack_ns,0.984013
s4rx,synth_cells,3919
s4rx,timed_endpoints,10714
s4rx,wire_length_um,1.37661e+06
s4rx_port,bench_idle_end_ns,30764.9
s4rx_port,bench_idle_start_ns,5336.3
s4rx_port,bench_port_gbps,15.105
s4rx_port,bench_port_in_gbps,14.675
s4rx_port,bench_window_end_ns,53975.1
s4rx_port,bench_window_start_ns,13316.9
s4rx_port,cell_area_um2,485737
s4rx_port,core_area_um2,1.45493e+06
s4rx_port,die_area_um2,1.4803e+06
s4rx_port,excepted_endpoints,0
s4rx_port,exceptions,2
s4rx_port,hold_slack_ns,0.05771
s4rx_port,period_ns,8.474
s4rx_port,power_mw,15.0262
s4rx_port,setup_slack_ns,0.903042
s4rx_port,synth_cells,16783
s4rx_port,timed_endpoints,24700
s4rx_port,wire_length_um,1.62456e+06
