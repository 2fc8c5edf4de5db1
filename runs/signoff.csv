name,figure,value
dbf_chip,bench_cycles_per_sample,8
dbf_chip,bench_latency_cycles,27
dbf_chip,bench_peak_end_ns,1.76591e+07
dbf_chip,bench_peak_start_ns,1.73256e+07
dbf_chip,cell_area_um2,837973
dbf_chip,core_area_um2,3.54508e+06
dbf_chip,die_area_um2,6.84244e+06
dbf_chip,excepted_endpoints,38242
dbf_chip,exceptions,58
dbf_chip,hold_slack_ns,0.140634
dbf_chip,max_delays_ns,15
dbf_chip,period_ns,10
dbf_chip,power_mw,73.9495
dbf_chip,setup_slack_ns,0.488606
dbf_chip,synth_cells,45131
dbf_chip,timed_endpoints,74977
dbf_chip,wire_length_um,3.18558e+06
