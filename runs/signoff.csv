name,figure,value
dpe_slice,bench_bist_cycles,1284
dpe_slice,bench_busy_hit_accepts_per_1000_cycles,1000
dpe_slice,bench_hit_accepts_per_1000_cycles,1000
dpe_slice,bench_hit_latency_cycles,5
dpe_slice,cell_area_um2,6466.08
dpe_slice,core_area_um2,23218.9
dpe_slice,die_area_um2,23909.4
dpe_slice,excepted_endpoints,0
dpe_slice,exceptions,3
dpe_slice,hold_slack_ns,0.006737
dpe_slice,period_ns,0.909
dpe_slice,power_mw,39.0282
dpe_slice,setup_slack_ns,0.00978
dpe_slice,synth_cells,41858
dpe_slice,timed_endpoints,52775
dpe_slice,wire_length_um,437988
dpe_top,bench_hit_latency_cycles,10
dpe_top,bench_host0_writes_per_1000_cycles_from_two_slices,1000
dpe_top,bench_host1_writes_per_1000_cycles_from_two_slices,1000
dpe_top,bench_host_writes_per_1000_cycles,1963
dpe_top,bench_slice0_accepts_per_1000_cycles,1000
dpe_top,bench_slice3_accepts_per_1000_cycles,1000
dpe_top,bench_slice5_accepts_per_1000_cycles,1000
dpe_top,bench_slice6_accepts_per_1000_cycles,1000
dpe_top,cell_area_um2,12057.9
dpe_top,core_area_um2,257459
dpe_top,die_area_um2,261986
dpe_top,excepted_endpoints,2122
dpe_top,exceptions,14
dpe_top,hold_slack_ns,0.004374
dpe_top,max_delays_ns,10.909
dpe_top,period_ns,0.909
dpe_top,power_mw,331.043
dpe_top,setup_slack_ns,-0.001199
dpe_top,synth_cells,42012
dpe_top,timed_endpoints,122084
dpe_top,wire_length_um,1.47033e+06
