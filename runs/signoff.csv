name,figure,value
qtm_pipe,bench_events_per_cycle,4
qtm_pipe,bench_flip_latency_cycles,2
qtm_pipe,bench_sweep_cycles,524
qtm_pipe,bench_write_latency_cycles,6
qtm_pipe,cell_area_um2,2639.52
qtm_pipe,core_area_um2,11225.9
qtm_pipe,die_area_um2,11709.3
qtm_pipe,excepted_endpoints,0
qtm_pipe,exceptions,4
qtm_pipe,hold_slack_ns,0.002468
qtm_pipe,period_ns,0.909
qtm_pipe,power_mw,93.4808
qtm_pipe,setup_slack_ns,-0.022025
qtm_pipe,synth_cells,14996
qtm_pipe,timed_endpoints,14872
qtm_pipe,wire_length_um,192192
