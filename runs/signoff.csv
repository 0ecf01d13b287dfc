name,figure,value
fuzhou_mmse,bench_apply_latency,13
fuzhou_mmse,bench_filter_latency,131
fuzhou_mmse,bench_slot_cycles,18630
fuzhou_mmse,bench_vector_interval,8
fuzhou_mmse,cell_area_um2,7753.79
fuzhou_mmse,core_area_um2,39016.7
fuzhou_mmse,die_area_um2,39892.6
fuzhou_mmse,die_aspect,1.5
fuzhou_mmse,excepted_endpoints,388
fuzhou_mmse,exceptions,9
fuzhou_mmse,hold_slack_ns,0.002463
fuzhou_mmse,max_delays_ns,1
fuzhou_mmse,period_ns,1
fuzhou_mmse,power_mw,42.5251
fuzhou_mmse,setup_slack_ns,0.142126
fuzhou_mmse,synth_cells,47226
fuzhou_mmse,timed_endpoints,40195
fuzhou_mmse,wire_length_um,488426
fuzhou_mmse_eco1,bench_apply_latency,13
fuzhou_mmse_eco1,bench_filter_latency,131
fuzhou_mmse_eco1,bench_slot_cycles,18630
fuzhou_mmse_eco1,bench_vector_interval,8
fuzhou_mmse_eco1,cell_area_um2,7817.46
fuzhou_mmse_eco1,core_area_um2,39016.7
fuzhou_mmse_eco1,die_area_um2,39892.6
fuzhou_mmse_eco1,die_aspect,1.5
fuzhou_mmse_eco1,excepted_endpoints,456
fuzhou_mmse_eco1,exceptions,9
fuzhou_mmse_eco1,hold_slack_ns,0.002436
fuzhou_mmse_eco1,max_delays_ns,1
fuzhou_mmse_eco1,period_ns,1
fuzhou_mmse_eco1,power_mw,42.5994
fuzhou_mmse_eco1,setup_slack_ns,0.143775
fuzhou_mmse_eco1,synth_cells,47623
fuzhou_mmse_eco1,timed_endpoints,40498
fuzhou_mmse_eco1,wire_length_um,492592
fuzhou_mmse_eco1_g1100,bench_apply_latency,13
fuzhou_mmse_eco1_g1100,bench_filter_latency,131
fuzhou_mmse_eco1_g1100,bench_slot_cycles,18630
fuzhou_mmse_eco1_g1100,bench_vector_interval,8
fuzhou_mmse_eco1_g1100,cell_area_um2,7817.46
fuzhou_mmse_eco1_g1100,core_area_um2,39016.7
fuzhou_mmse_eco1_g1100,die_area_um2,39892.6
fuzhou_mmse_eco1_g1100,die_aspect,1.5
fuzhou_mmse_eco1_g1100,excepted_endpoints,456
fuzhou_mmse_eco1_g1100,exceptions,9
fuzhou_mmse_eco1_g1100,hold_slack_ns,0.002436
fuzhou_mmse_eco1_g1100,max_delays_ns,0.909
fuzhou_mmse_eco1_g1100,period_ns,0.909
fuzhou_mmse_eco1_g1100,power_mw,43.6761
fuzhou_mmse_eco1_g1100,setup_slack_ns,0.052775
fuzhou_mmse_eco1_g1100,synth_cells,47623
fuzhou_mmse_eco1_g1100,timed_endpoints,40498
fuzhou_mmse_eco1_g1100,wire_length_um,492592
fuzhou_mmse_g1100,bench_apply_latency,13
fuzhou_mmse_g1100,bench_filter_latency,131
fuzhou_mmse_g1100,bench_slot_cycles,18630
fuzhou_mmse_g1100,bench_vector_interval,8
fuzhou_mmse_g1100,cell_area_um2,7753.79
fuzhou_mmse_g1100,core_area_um2,39016.7
fuzhou_mmse_g1100,die_area_um2,39892.6
fuzhou_mmse_g1100,die_aspect,1.5
fuzhou_mmse_g1100,excepted_endpoints,388
fuzhou_mmse_g1100,exceptions,9
fuzhou_mmse_g1100,hold_slack_ns,0.002463
fuzhou_mmse_g1100,max_delays_ns,0.909
fuzhou_mmse_g1100,period_ns,0.909
fuzhou_mmse_g1100,power_mw,43.5996
fuzhou_mmse_g1100,setup_slack_ns,0.051126
fuzhou_mmse_g1100,synth_cells,47226
fuzhou_mmse_g1100,timed_endpoints,40195
fuzhou_mmse_g1100,wire_length_um,488426
fuzhou_mmse_portrait,bench_apply_latency,13
fuzhou_mmse_portrait,bench_filter_latency,131
fuzhou_mmse_portrait,bench_slot_cycles,18630
fuzhou_mmse_portrait,bench_vector_interval,8
fuzhou_mmse_portrait,cell_area_um2,7899.62
fuzhou_mmse_portrait,core_area_um2,39278.4
fuzhou_mmse_portrait,die_area_um2,40157.3
fuzhou_mmse_portrait,die_aspect,1.5
fuzhou_mmse_portrait,excepted_endpoints,456
fuzhou_mmse_portrait,exceptions,9
fuzhou_mmse_portrait,hold_slack_ns,0.00455
fuzhou_mmse_portrait,max_delays_ns,1
fuzhou_mmse_portrait,period_ns,1
fuzhou_mmse_portrait,power_mw,42.3714
fuzhou_mmse_portrait,setup_slack_ns,0.13888
fuzhou_mmse_portrait,synth_cells,47652
fuzhou_mmse_portrait,timed_endpoints,40498
fuzhou_mmse_portrait,wire_length_um,477901
fuzhou_mmse_portrait_eco2,bench_apply_latency,13
fuzhou_mmse_portrait_eco2,bench_filter_latency,131
fuzhou_mmse_portrait_eco2,bench_slot_cycles,18630
fuzhou_mmse_portrait_eco2,bench_vector_interval,8
fuzhou_mmse_portrait_eco2,cell_area_um2,7899.62
fuzhou_mmse_portrait_eco2,core_area_um2,39278.4
fuzhou_mmse_portrait_eco2,die_area_um2,40157.3
fuzhou_mmse_portrait_eco2,die_aspect,1.5
fuzhou_mmse_portrait_eco2,excepted_endpoints,456
fuzhou_mmse_portrait_eco2,exceptions,9
fuzhou_mmse_portrait_eco2,hold_slack_ns,0.00455
fuzhou_mmse_portrait_eco2,max_delays_ns,1
fuzhou_mmse_portrait_eco2,period_ns,1
fuzhou_mmse_portrait_eco2,power_mw,42.3716
fuzhou_mmse_portrait_eco2,setup_slack_ns,0.13888
fuzhou_mmse_portrait_eco2,synth_cells,48157
fuzhou_mmse_portrait_eco2,timed_endpoints,40498
fuzhou_mmse_portrait_eco2,wire_length_um,478054
fuzhou_mmse_portrait_eco2_g1100,bench_apply_latency,13
fuzhou_mmse_portrait_eco2_g1100,bench_filter_latency,131
fuzhou_mmse_portrait_eco2_g1100,bench_slot_cycles,18630
fuzhou_mmse_portrait_eco2_g1100,bench_vector_interval,8
fuzhou_mmse_portrait_eco2_g1100,cell_area_um2,7899.62
fuzhou_mmse_portrait_eco2_g1100,core_area_um2,39278.4
fuzhou_mmse_portrait_eco2_g1100,die_area_um2,40157.3
fuzhou_mmse_portrait_eco2_g1100,die_aspect,1.5
fuzhou_mmse_portrait_eco2_g1100,excepted_endpoints,456
fuzhou_mmse_portrait_eco2_g1100,exceptions,9
fuzhou_mmse_portrait_eco2_g1100,hold_slack_ns,0.00455
fuzhou_mmse_portrait_eco2_g1100,max_delays_ns,0.909
fuzhou_mmse_portrait_eco2_g1100,period_ns,0.909
fuzhou_mmse_portrait_eco2_g1100,power_mw,43.4328
fuzhou_mmse_portrait_eco2_g1100,setup_slack_ns,0.04788
fuzhou_mmse_portrait_eco2_g1100,synth_cells,48157
fuzhou_mmse_portrait_eco2_g1100,timed_endpoints,40498
fuzhou_mmse_portrait_eco2_g1100,wire_length_um,478054
fuzhou_mmse_portrait_eco3,bench_apply_latency,13
fuzhou_mmse_portrait_eco3,bench_filter_latency,131
fuzhou_mmse_portrait_eco3,bench_slot_cycles,18630
fuzhou_mmse_portrait_eco3,bench_vector_interval,8
fuzhou_mmse_portrait_eco3,cell_area_um2,7874.59
fuzhou_mmse_portrait_eco3,core_area_um2,39278.4
fuzhou_mmse_portrait_eco3,die_area_um2,40157.3
fuzhou_mmse_portrait_eco3,die_aspect,1.5
fuzhou_mmse_portrait_eco3,excepted_endpoints,456
fuzhou_mmse_portrait_eco3,exceptions,9
fuzhou_mmse_portrait_eco3,hold_slack_ns,0.003649
fuzhou_mmse_portrait_eco3,max_delays_ns,1
fuzhou_mmse_portrait_eco3,period_ns,1
fuzhou_mmse_portrait_eco3,power_mw,42.3339
fuzhou_mmse_portrait_eco3,setup_slack_ns,0.126052
fuzhou_mmse_portrait_eco3,synth_cells,48258
fuzhou_mmse_portrait_eco3,timed_endpoints,40548
fuzhou_mmse_portrait_eco3,wire_length_um,472467
fuzhou_mmse_portrait_eco3_g1100,bench_apply_latency,13
fuzhou_mmse_portrait_eco3_g1100,bench_filter_latency,131
fuzhou_mmse_portrait_eco3_g1100,bench_slot_cycles,18630
fuzhou_mmse_portrait_eco3_g1100,bench_vector_interval,8
fuzhou_mmse_portrait_eco3_g1100,cell_area_um2,7874.59
fuzhou_mmse_portrait_eco3_g1100,core_area_um2,39278.4
fuzhou_mmse_portrait_eco3_g1100,die_area_um2,40157.3
fuzhou_mmse_portrait_eco3_g1100,die_aspect,1.5
fuzhou_mmse_portrait_eco3_g1100,excepted_endpoints,456
fuzhou_mmse_portrait_eco3_g1100,exceptions,9
fuzhou_mmse_portrait_eco3_g1100,hold_slack_ns,0.003649
fuzhou_mmse_portrait_eco3_g1100,max_delays_ns,0.909
fuzhou_mmse_portrait_eco3_g1100,period_ns,0.909
fuzhou_mmse_portrait_eco3_g1100,power_mw,43.3916
fuzhou_mmse_portrait_eco3_g1100,setup_slack_ns,0.035052
fuzhou_mmse_portrait_eco3_g1100,synth_cells,48258
fuzhou_mmse_portrait_eco3_g1100,timed_endpoints,40548
fuzhou_mmse_portrait_eco3_g1100,wire_length_um,472467
fuzhou_mmse_portrait_g1100,bench_apply_latency,13
fuzhou_mmse_portrait_g1100,bench_filter_latency,131
fuzhou_mmse_portrait_g1100,bench_slot_cycles,18630
fuzhou_mmse_portrait_g1100,bench_vector_interval,8
fuzhou_mmse_portrait_g1100,cell_area_um2,7899.62
fuzhou_mmse_portrait_g1100,core_area_um2,39278.4
fuzhou_mmse_portrait_g1100,die_area_um2,40157.3
fuzhou_mmse_portrait_g1100,die_aspect,1.5
fuzhou_mmse_portrait_g1100,excepted_endpoints,456
fuzhou_mmse_portrait_g1100,exceptions,9
fuzhou_mmse_portrait_g1100,hold_slack_ns,0.00455
fuzhou_mmse_portrait_g1100,max_delays_ns,0.909
fuzhou_mmse_portrait_g1100,period_ns,0.909
fuzhou_mmse_portrait_g1100,power_mw,43.4326
fuzhou_mmse_portrait_g1100,setup_slack_ns,0.04788
fuzhou_mmse_portrait_g1100,synth_cells,47652
fuzhou_mmse_portrait_g1100,timed_endpoints,40498
fuzhou_mmse_portrait_g1100,wire_length_um,477901
