name,figure,value
dtc_slice,bench_hit_latency_max,8
dtc_slice,bench_read_accepts_per_kcycle,1000
dtc_slice,bench_write_accepts_per_kcycle,1000
dtc_slice,cell_area_um2,8719.77
dtc_slice,core_area_um2,20644.2
dtc_slice,die_area_um2,21904.4
dtc_slice,excepted_endpoints,0
dtc_slice,exceptions,2
dtc_slice,hold_slack_ns,0.00847
dtc_slice,period_ns,1.25
dtc_slice,power_mw,48.6814
dtc_slice,setup_slack_ns,0.029259
dtc_slice,synth_cells,45573
dtc_slice,timed_endpoints,47544
dtc_slice,wire_length_um,546346
dtc_top,bench_hit_latency_max,8
dtc_top,bench_read_accepts_per_kcycle,1000
dtc_top,bench_write_accepts_per_kcycle,1000
dtc_top,cell_area_um2,11877.3
dtc_top,core_area_um2,232576
dtc_top,die_area_um2,232576
dtc_top,excepted_endpoints,848
dtc_top,exceptions,16
dtc_top,hold_slack_ns,0.007524
dtc_top,max_delays_ns,11.25
dtc_top,period_ns,1.25
dtc_top,power_mw,412.104
dtc_top,setup_slack_ns,0.047518
dtc_top,synth_cells,47097
dtc_top,timed_endpoints,76990
dtc_top,wire_length_um,1.12122e+06
