name,figure,value
petunia,bench_cycles_per_sample,13
petunia,bench_latency_samples,6
petunia,bench_power_end_ns,626107
petunia,bench_power_start_ns,574929
petunia,bench_tap_update_cycles,3470
petunia,cell_area_um2,1.07739e+06
petunia,core_area_um2,3.20446e+06
petunia,die_area_um2,6.40403e+06
petunia,excepted_endpoints,972
petunia,exceptions,20
petunia,hold_slack_ns,0.050234
petunia,max_delays_ns,8.333
petunia,period_ns,8.333
petunia,power_mw,62.1283
petunia,setup_slack_ns,0.133305
petunia,synth_cells,60633
petunia,timed_endpoints,58227
petunia,wire_length_um,3.55414e+06
