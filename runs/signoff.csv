name,figure,value
dbf_chip,bench_cycles_per_sample,8
dbf_chip,bench_latency_cycles,27
dbf_chip,bench_peak_end_ns,1.76591e+07
dbf_chip,bench_peak_start_ns,1.73256e+07
dbf_chip,cell_area_um2,834822
dbf_chip,core_area_um2,3.54508e+06
dbf_chip,die_area_um2,6.84244e+06
dbf_chip,excepted_endpoints,38230
dbf_chip,exceptions,58
dbf_chip,hold_slack_ns,0.140833
dbf_chip,max_delays_ns,15
dbf_chip,period_ns,10
dbf_chip,power_mw,74.5726
dbf_chip,setup_slack_ns,0.499688
dbf_chip,synth_cells,43847
dbf_chip,timed_endpoints,74909
dbf_chip,wire_length_um,3.16185e+06
