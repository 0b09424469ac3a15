name,figure,value
corinna_zc,bench_eight_tile_quads_per_kcycle,1000
corinna_zc,bench_hit_latency_cycles,5
corinna_zc,bench_hit_quads_per_kcycle,1000
corinna_zc,bench_idle_end_ns,3736.5
corinna_zc,bench_idle_start_ns,1636.5
corinna_zc,bench_load_end_ns,1453.5
corinna_zc,bench_load_start_ns,453.5
corinna_zc,bench_owner_hits_quads_per_kcycle,1000
corinna_zc,bench_persample_quads_per_kcycle,24
corinna_zc,cell_area_um2,5741.85
corinna_zc,core_area_um2,13359.7
corinna_zc,die_area_um2,13873.8
corinna_zc,excepted_endpoints,2722
corinna_zc,exceptions,10
corinna_zc,hold_slack_ns,0.004831
corinna_zc,max_delays_ns,1
corinna_zc,period_ns,1
corinna_zc,power_mw,90.5863
corinna_zc,setup_slack_ns,0.026193
corinna_zc,synth_cells,34790
corinna_zc,timed_endpoints,43678
corinna_zc,wire_length_um,315062
corinna_zc-compact,bench_eight_tile_quads_per_kcycle,1000
corinna_zc-compact,bench_hit_latency_cycles,5
corinna_zc-compact,bench_hit_quads_per_kcycle,1000
corinna_zc-compact,bench_idle_end_ns,3736.5
corinna_zc-compact,bench_idle_start_ns,1636.5
corinna_zc-compact,bench_load_end_ns,1453.5
corinna_zc-compact,bench_load_start_ns,453.5
corinna_zc-compact,bench_owner_hits_quads_per_kcycle,1000
corinna_zc-compact,bench_persample_quads_per_kcycle,24
corinna_zc-compact,cell_area_um2,5811.97
corinna_zc-compact,core_area_um2,11290.8
corinna_zc-compact,die_area_um2,11764.3
corinna_zc-compact,excepted_endpoints,2722
corinna_zc-compact,exceptions,10
corinna_zc-compact,hold_slack_ns,0.005676
corinna_zc-compact,max_delays_ns,1
corinna_zc-compact,period_ns,1
corinna_zc-compact,power_mw,90.3298
corinna_zc-compact,setup_slack_ns,0.011169
corinna_zc-compact,synth_cells,34790
corinna_zc-compact,timed_endpoints,43828
corinna_zc-compact,wire_length_um,301590
corinna_zc-compact-eco,bench_eight_tile_quads_per_kcycle,1000
corinna_zc-compact-eco,bench_hit_latency_cycles,5
corinna_zc-compact-eco,bench_hit_quads_per_kcycle,1000
corinna_zc-compact-eco,bench_idle_end_ns,3736.5
corinna_zc-compact-eco,bench_idle_start_ns,1636.5
corinna_zc-compact-eco,bench_load_end_ns,1453.5
corinna_zc-compact-eco,bench_load_start_ns,453.5
corinna_zc-compact-eco,bench_owner_hits_quads_per_kcycle,1000
corinna_zc-compact-eco,bench_persample_quads_per_kcycle,24
corinna_zc-compact-eco,cell_area_um2,5811.97
corinna_zc-compact-eco,core_area_um2,11290.8
corinna_zc-compact-eco,die_area_um2,11764.3
corinna_zc-compact-eco,excepted_endpoints,2722
corinna_zc-compact-eco,exceptions,10
corinna_zc-compact-eco,hold_slack_ns,0.005676
corinna_zc-compact-eco,max_delays_ns,1
corinna_zc-compact-eco,period_ns,1
corinna_zc-compact-eco,power_mw,90.3319
corinna_zc-compact-eco,setup_slack_ns,0.011086
corinna_zc-compact-eco,synth_cells,34735
corinna_zc-compact-eco,timed_endpoints,43830
corinna_zc-compact-eco,wire_length_um,302081
corinna_zc-eco,bench_eight_tile_quads_per_kcycle,1000
corinna_zc-eco,bench_hit_latency_cycles,5
corinna_zc-eco,bench_hit_quads_per_kcycle,1000
corinna_zc-eco,bench_idle_end_ns,3736.5
corinna_zc-eco,bench_idle_start_ns,1636.5
corinna_zc-eco,bench_load_end_ns,1453.5
corinna_zc-eco,bench_load_start_ns,453.5
corinna_zc-eco,bench_owner_hits_quads_per_kcycle,1000
corinna_zc-eco,bench_persample_quads_per_kcycle,24
corinna_zc-eco,cell_area_um2,5743.92
corinna_zc-eco,core_area_um2,13359.7
corinna_zc-eco,die_area_um2,13873.8
corinna_zc-eco,excepted_endpoints,2722
corinna_zc-eco,exceptions,10
corinna_zc-eco,hold_slack_ns,0.004831
corinna_zc-eco,max_delays_ns,1
corinna_zc-eco,period_ns,1
corinna_zc-eco,power_mw,90.5888
corinna_zc-eco,setup_slack_ns,0.026193
corinna_zc-eco,synth_cells,34735
corinna_zc-eco,timed_endpoints,43683
corinna_zc-eco,wire_length_um,315244
corinna_zc-fast,bench_eight_tile_quads_per_kcycle,1000
corinna_zc-fast,bench_hit_latency_cycles,5
corinna_zc-fast,bench_hit_quads_per_kcycle,1000
corinna_zc-fast,bench_idle_end_ns,3415.68
corinna_zc-fast,bench_idle_start_ns,1504.68
corinna_zc-fast,bench_load_end_ns,1333.61
corinna_zc-fast,bench_load_start_ns,423.605
corinna_zc-fast,bench_owner_hits_quads_per_kcycle,1000
corinna_zc-fast,bench_persample_quads_per_kcycle,18
corinna_zc-fast,cell_area_um2,5772.62
corinna_zc-fast,core_area_um2,13359.7
corinna_zc-fast,die_area_um2,13873.8
corinna_zc-fast,excepted_endpoints,2722
corinna_zc-fast,exceptions,10
corinna_zc-fast,hold_slack_ns,0.005744
corinna_zc-fast,max_delays_ns,0.9
corinna_zc-fast,period_ns,0.909
corinna_zc-fast,power_mw,96.472
corinna_zc-fast,setup_slack_ns,0.039205
corinna_zc-fast,synth_cells,34772
corinna_zc-fast,timed_endpoints,43870
corinna_zc-fast,wire_length_um,311906
corinna_zc-fast-eco,bench_eight_tile_quads_per_kcycle,1000
corinna_zc-fast-eco,bench_hit_latency_cycles,5
corinna_zc-fast-eco,bench_hit_quads_per_kcycle,1000
corinna_zc-fast-eco,bench_idle_end_ns,3415.68
corinna_zc-fast-eco,bench_idle_start_ns,1504.68
corinna_zc-fast-eco,bench_load_end_ns,1333.61
corinna_zc-fast-eco,bench_load_start_ns,423.605
corinna_zc-fast-eco,bench_owner_hits_quads_per_kcycle,1000
corinna_zc-fast-eco,bench_persample_quads_per_kcycle,18
corinna_zc-fast-eco,cell_area_um2,5774.04
corinna_zc-fast-eco,core_area_um2,13359.7
corinna_zc-fast-eco,die_area_um2,13873.8
corinna_zc-fast-eco,excepted_endpoints,2722
corinna_zc-fast-eco,exceptions,10
corinna_zc-fast-eco,hold_slack_ns,0.005744
corinna_zc-fast-eco,max_delays_ns,0.9
corinna_zc-fast-eco,period_ns,0.909
corinna_zc-fast-eco,power_mw,96.4737
corinna_zc-fast-eco,setup_slack_ns,0.038452
corinna_zc-fast-eco,synth_cells,35024
corinna_zc-fast-eco,timed_endpoints,43872
corinna_zc-fast-eco,wire_length_um,312149
corinna_zc-lp,bench_eight_tile_quads_per_kcycle,1000
corinna_zc-lp,bench_hit_latency_cycles,5
corinna_zc-lp,bench_hit_quads_per_kcycle,1000
corinna_zc-lp,bench_idle_end_ns,3736.5
corinna_zc-lp,bench_idle_start_ns,1636.5
corinna_zc-lp,bench_load_end_ns,1453.5
corinna_zc-lp,bench_load_start_ns,453.5
corinna_zc-lp,bench_owner_hits_quads_per_kcycle,1000
corinna_zc-lp,bench_persample_quads_per_kcycle,24
corinna_zc-lp,cell_area_um2,5809.59
corinna_zc-lp,core_area_um2,13359.7
corinna_zc-lp,die_area_um2,13873.8
corinna_zc-lp,excepted_endpoints,2722
corinna_zc-lp,exceptions,10
corinna_zc-lp,hold_slack_ns,0.012683
corinna_zc-lp,max_delays_ns,1
corinna_zc-lp,period_ns,1
corinna_zc-lp,power_mw,67.6563
corinna_zc-lp,setup_slack_ns,0.028116
corinna_zc-lp,synth_cells,34758
corinna_zc-lp,timed_endpoints,43928
corinna_zc-lp,wire_length_um,322605
