name,figure,value
petunia,bench_cycles_per_sample,13
petunia,bench_latency_samples,6
petunia,bench_power_end_ns,635478
petunia,bench_power_start_ns,584226
petunia,bench_tap_update_cycles,3458
petunia,cell_area_um2,1.08622e+06
petunia,core_area_um2,3.20446e+06
petunia,die_area_um2,6.40403e+06
petunia,excepted_endpoints,928
petunia,exceptions,20
petunia,hold_slack_ns,0.093702
petunia,max_delays_ns,8.333
petunia,period_ns,8.333
petunia,power_mw,61.9792
petunia,setup_slack_ns,0.2441
petunia,synth_cells,60211
petunia,timed_endpoints,60576
petunia,wire_length_um,3.50192e+06
