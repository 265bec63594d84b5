name,figure,value
petunia,bench_cycles_per_sample,13
petunia,bench_latency_samples,6
petunia,bench_power_end_ns,635478
petunia,bench_power_start_ns,584226
petunia,bench_tap_update_cycles,3458
petunia,cell_area_um2,1.12216e+06
petunia,core_area_um2,3.20446e+06
petunia,die_area_um2,6.40403e+06
petunia,excepted_endpoints,928
petunia,exceptions,20
petunia,hold_slack_ns,0.133583
petunia,max_delays_ns,8.333
petunia,period_ns,8.333
petunia,power_mw,62.5556
petunia,setup_slack_ns,0.742984
petunia,synth_cells,60232
petunia,timed_endpoints,60576
petunia,wire_length_um,3.52642e+06
petunia-slits,bench_cycles_per_sample,13
petunia-slits,bench_latency_samples,6
petunia-slits,bench_power_end_ns,635478
petunia-slits,bench_power_start_ns,584226
petunia-slits,bench_tap_update_cycles,3458
petunia-slits,cell_area_um2,1.16554e+06
petunia-slits,core_area_um2,3.20446e+06
petunia-slits,die_area_um2,6.40403e+06
petunia-slits,excepted_endpoints,664
petunia-slits,exceptions,20
petunia-slits,hold_slack_ns,0.125447
petunia-slits,max_delays_ns,8.333
petunia-slits,period_ns,8.333
petunia-slits,power_mw,63.3549
petunia-slits,setup_slack_ns,0.783839
petunia-slits,synth_cells,61418
petunia-slits,timed_endpoints,62787
petunia-slits,wire_length_um,3.69963e+06
petunia3,bench_cycles_per_sample,13
petunia3,bench_latency_samples,6
petunia3,bench_power_end_ns,635478
petunia3,bench_power_start_ns,584226
petunia3,bench_tap_update_cycles,3471
petunia3,cell_area_um2,1.37354e+06
petunia3,core_area_um2,3.84768e+06
petunia3,die_area_um2,7.30118e+06
petunia3,excepted_endpoints,928
petunia3,exceptions,20
petunia3,hold_slack_ns,0.123748
petunia3,max_delays_ns,8.333
petunia3,period_ns,8.333
petunia3,power_mw,81.1485
petunia3,setup_slack_ns,0.376149
petunia3,synth_cells,74254
petunia3,timed_endpoints,72627
petunia3,wire_length_um,4.62909e+06
petunia3-slits,bench_cycles_per_sample,13
petunia3-slits,bench_latency_samples,6
petunia3-slits,bench_power_end_ns,635478
petunia3-slits,bench_power_start_ns,584226
petunia3-slits,bench_tap_update_cycles,3471
petunia3-slits,cell_area_um2,1.4108e+06
petunia3-slits,core_area_um2,3.84768e+06
petunia3-slits,die_area_um2,7.30118e+06
petunia3-slits,excepted_endpoints,664
petunia3-slits,exceptions,20
petunia3-slits,hold_slack_ns,0.154626
petunia3-slits,max_delays_ns,8.333
petunia3-slits,period_ns,8.333
petunia3-slits,power_mw,80.9702
petunia3-slits,setup_slack_ns,0.655856
petunia3-slits,synth_cells,75332
petunia3-slits,timed_endpoints,74838
petunia3-slits,wire_length_um,4.52086e+06
