name,figure,value
dtc_slice,bench_hit_latency_max,114
dtc_slice,bench_read_accepts_per_kcycle,992
dtc_slice,bench_write_accepts_per_kcycle,1000
dtc_slice,cell_area_um2,7110.62
dtc_slice,core_area_um2,20396.8
dtc_slice,die_area_um2,21649.6
dtc_slice,excepted_endpoints,0
dtc_slice,exceptions,2
dtc_slice,hold_slack_ns,0.008536
dtc_slice,period_ns,1.25
dtc_slice,power_mw,46.9787
dtc_slice,setup_slack_ns,0.06139
dtc_slice,synth_cells,36360
dtc_slice,timed_endpoints,39134
dtc_slice,wire_length_um,473758
