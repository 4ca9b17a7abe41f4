name,figure,value
cwmb,bench_band_idle_cycles,100
cwmb,bench_throughput_mbps,1380.1
cwmb,cell_area_um2,1.18723e+06
cwmb,core_area_um2,5.14408e+06
cwmb,die_area_um2,5.14408e+06
cwmb,excepted_endpoints,9238
cwmb,exceptions,22
cwmb,hold_slack_ns,0.095232
cwmb,max_delays_ns,8.695
cwmb,period_ns,8.695
cwmb,power_mw,79.1817
cwmb,setup_slack_ns,1.00805
cwmb,synth_cells,55476
cwmb,timed_endpoints,80075
cwmb,wire_length_um,4.32547e+06
cwmb_eco,bench_throughput_mbps,1380.1
cwmb_eco,cell_area_um2,1.3673e+06
cwmb_eco,core_area_um2,5.14408e+06
cwmb_eco,die_area_um2,5.14408e+06
cwmb_eco,excepted_endpoints,9376
cwmb_eco,exceptions,22
cwmb_eco,hold_slack_ns,0.087826
cwmb_eco,max_delays_ns,8.695
cwmb_eco,period_ns,8.695
cwmb_eco,power_mw,88.8665
cwmb_eco,setup_slack_ns,1.00252
cwmb_eco,synth_cells,63305
cwmb_eco,timed_endpoints,88895
cwmb_eco,wire_length_um,5.30582e+06
