name,figure,value
dtc_slice,bench_hit_latency_max,112
dtc_slice,bench_read_accepts_per_kcycle,990
dtc_slice,bench_write_accepts_per_kcycle,1000
dtc_slice,cell_area_um2,7184.95
dtc_slice,core_area_um2,20173.7
dtc_slice,die_area_um2,21419.6
dtc_slice,excepted_endpoints,0
dtc_slice,exceptions,2
dtc_slice,hold_slack_ns,0.006195
dtc_slice,period_ns,1.25
dtc_slice,power_mw,47.264
dtc_slice,setup_slack_ns,0.084029
dtc_slice,synth_cells,35325
dtc_slice,timed_endpoints,38402
dtc_slice,wire_length_um,457666
