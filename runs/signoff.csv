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
corinna_zc,cell_area_um2,5742.58
corinna_zc,core_area_um2,13359.7
corinna_zc,die_area_um2,13873.8
corinna_zc,excepted_endpoints,2722
corinna_zc,exceptions,11
corinna_zc,hold_slack_ns,0.01368
corinna_zc,max_delays_ns,1
corinna_zc,period_ns,1
corinna_zc,power_mw,90.5885
corinna_zc,setup_slack_ns,0.02621
corinna_zc,synth_cells,34790
corinna_zc,timed_endpoints,35364
corinna_zc,wire_length_um,315101
