name,figure,value
fuzhou_mmse,bench_apply_latency,13
fuzhou_mmse,bench_filter_latency,131
fuzhou_mmse,bench_slot_cycles,18630
fuzhou_mmse,bench_vector_interval,8
fuzhou_mmse,cell_area_um2,7649.67
fuzhou_mmse,core_area_um2,39016.7
fuzhou_mmse,die_area_um2,39892.6
fuzhou_mmse,die_aspect,1.5
fuzhou_mmse,excepted_endpoints,388
fuzhou_mmse,exceptions,9
fuzhou_mmse,hold_slack_ns,0.003928
fuzhou_mmse,max_delays_ns,1
fuzhou_mmse,period_ns,1
fuzhou_mmse,power_mw,41.7962
fuzhou_mmse,setup_slack_ns,0.037579
fuzhou_mmse,synth_cells,46797
fuzhou_mmse,timed_endpoints,40195
fuzhou_mmse,wire_length_um,480793
