name,figure,value
iru_chip,bench_cycles,133046
iru_chip,bench_decode_overhead_cycles,-122
iru_chip,bench_encode_overhead_cycles,8
iru_chip,bench_traffic_end_ns,1.00176e+06
iru_chip,bench_traffic_start_ns,3919
iru_chip,cell_area_um2,1.58683e+06
iru_chip,core_area_um2,4.87314e+06
iru_chip,die_area_um2,8.60413e+06
iru_chip,excepted_endpoints,248
iru_chip,exceptions,25
iru_chip,hold_slack_ns,0.021291
iru_chip,max_delays_ns,37.5
iru_chip,period_ns,7.5
iru_chip,power_mw,116.177
iru_chip,setup_slack_ns,0.006504
iru_chip,synth_cells,127366
iru_chip,timed_endpoints,57980
iru_chip,wire_length_um,6.21104e+06
