name,figure,value
iru_chip,bench_cycles,133046
iru_chip,bench_decode_overhead_cycles,-122
iru_chip,bench_encode_overhead_cycles,8
iru_chip,bench_traffic_end_ns,1.00176e+06
iru_chip,bench_traffic_start_ns,3919
iru_chip,cell_area_um2,1.60283e+06
iru_chip,core_area_um2,4.87314e+06
iru_chip,die_area_um2,8.60413e+06
iru_chip,excepted_endpoints,220
iru_chip,exceptions,25
iru_chip,hold_slack_ns,0.017721
iru_chip,max_delays_ns,27.5
iru_chip,period_ns,7.5
iru_chip,power_mw,115.542
iru_chip,setup_slack_ns,0.2213
iru_chip,synth_cells,129267
iru_chip,timed_endpoints,57980
iru_chip,wire_length_um,6.35005e+06
