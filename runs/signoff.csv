name,figure,value
dtc_slice,bench_hit_latency_max,8
dtc_slice,bench_read_accepts_per_kcycle,1000
dtc_slice,bench_write_accepts_per_kcycle,1000
dtc_slice,cell_area_um2,7256.16
dtc_slice,core_area_um2,20644.2
dtc_slice,die_area_um2,21904.4
dtc_slice,excepted_endpoints,0
dtc_slice,exceptions,2
dtc_slice,hold_slack_ns,0.000749
dtc_slice,period_ns,1.25
dtc_slice,power_mw,47.1893
dtc_slice,setup_slack_ns,0.063109
dtc_slice,synth_cells,37198
dtc_slice,timed_endpoints,38910
dtc_slice,wire_length_um,489447
dtc_top,bench_hit_latency_max,8
dtc_top,bench_read_accepts_per_kcycle,1000
dtc_top,bench_write_accepts_per_kcycle,1000
dtc_top,cell_area_um2,11610.5
dtc_top,core_area_um2,232576
dtc_top,die_area_um2,232576
dtc_top,excepted_endpoints,848
dtc_top,exceptions,16
dtc_top,hold_slack_ns,0.008067
dtc_top,max_delays_ns,11.25
dtc_top,period_ns,1.25
dtc_top,power_mw,400.602
dtc_top,setup_slack_ns,0.040652
dtc_top,synth_cells,45942
dtc_top,timed_endpoints,74686
dtc_top,wire_length_um,1.15875e+06
