name,figure,value
fuzhou_mmse,bench_apply_latency,13
fuzhou_mmse,bench_filter_latency,131
fuzhou_mmse,bench_slot_cycles,18630
fuzhou_mmse,bench_vector_interval,8
fuzhou_mmse,cell_area_um2,7907.29
fuzhou_mmse,core_area_um2,40095.4
fuzhou_mmse,die_area_um2,40982.8
fuzhou_mmse,die_aspect,1.49121
fuzhou_mmse,excepted_endpoints,388
fuzhou_mmse,exceptions,10
fuzhou_mmse,hold_slack_ns,0.004356
fuzhou_mmse,max_delays_ns,1
fuzhou_mmse,period_ns,1
fuzhou_mmse,power_mw,70.3526
fuzhou_mmse,setup_slack_ns,0.043648
fuzhou_mmse,synth_cells,46687
fuzhou_mmse,timed_endpoints,32684
fuzhou_mmse,wire_length_um,474706
