name,figure,value
attn_cluster,bench_block_cycles,308
attn_cluster,bench_idle_end_ns,7026.5
attn_cluster,bench_idle_start_ns,5026.5
attn_cluster,bench_lanes,16
attn_cluster,bench_load_end_ns,4826.5
attn_cluster,bench_load_start_ns,2978.5
attn_cluster,block_cycles_over_lanes,52
attn_cluster,cell_area_um2,1689.52
attn_cluster,core_area_um2,88037.1
attn_cluster,die_area_um2,88037.1
attn_cluster,excepted_endpoints,188
attn_cluster,exceptions,18
attn_cluster,hold_slack_ns,0.008824
attn_cluster,max_delays_ns,1
attn_cluster,period_ns,1
attn_cluster,power_mw,91.8153
attn_cluster,setup_slack_ns,0
attn_cluster,synth_cells,5910
attn_cluster,timed_endpoints,16748
attn_cluster,wire_length_um,232742
attn_cluster_1200,bench_block_cycles,308
attn_cluster_1200,bench_idle_end_ns,5885.12
attn_cluster_1200,bench_idle_start_ns,4217.12
attn_cluster_1200,bench_lanes,16
attn_cluster_1200,bench_load_end_ns,4050.32
attn_cluster_1200,bench_load_start_ns,2509.09
attn_cluster_1200,block_cycles_over_lanes,52
attn_cluster_1200,cell_area_um2,1901.36
attn_cluster_1200,core_area_um2,88037.1
attn_cluster_1200,die_area_um2,88037.1
attn_cluster_1200,excepted_endpoints,188
attn_cluster_1200,exceptions,18
attn_cluster_1200,hold_slack_ns,0.010623
attn_cluster_1200,max_delays_ns,0.833
attn_cluster_1200,period_ns,0.833
attn_cluster_1200,power_mw,112.471
attn_cluster_1200,setup_slack_ns,0
attn_cluster_1200,synth_cells,5939
attn_cluster_1200,timed_endpoints,16796
attn_cluster_1200,wire_length_um,243909
attn_cluster_1200_eco1,bench_block_cycles,308
attn_cluster_1200_eco1,bench_idle_end_ns,5885.12
attn_cluster_1200_eco1,bench_idle_start_ns,4217.12
attn_cluster_1200_eco1,bench_lanes,16
attn_cluster_1200_eco1,bench_load_end_ns,4050.32
attn_cluster_1200_eco1,bench_load_start_ns,2509.09
attn_cluster_1200_eco1,block_cycles_over_lanes,52
attn_cluster_1200_eco1,cell_area_um2,1901.36
attn_cluster_1200_eco1,core_area_um2,88037.1
attn_cluster_1200_eco1,die_area_um2,88037.1
attn_cluster_1200_eco1,excepted_endpoints,192
attn_cluster_1200_eco1,exceptions,18
attn_cluster_1200_eco1,hold_slack_ns,0.010623
attn_cluster_1200_eco1,max_delays_ns,0.833
attn_cluster_1200_eco1,period_ns,0.833
attn_cluster_1200_eco1,power_mw,112.473
attn_cluster_1200_eco1,setup_slack_ns,0
attn_cluster_1200_eco1,synth_cells,5972
attn_cluster_1200_eco1,timed_endpoints,16802
attn_cluster_1200_eco1,wire_length_um,245103
attn_cluster_kv256,bench_block_cycles,308
attn_cluster_kv256,bench_idle_end_ns,7026.5
attn_cluster_kv256,bench_idle_start_ns,5026.5
attn_cluster_kv256,bench_lanes,16
attn_cluster_kv256,bench_load_end_ns,4826.5
attn_cluster_kv256,bench_load_start_ns,2978.5
attn_cluster_kv256,block_cycles_over_lanes,52
attn_cluster_kv256,cell_area_um2,1902.15
attn_cluster_kv256,core_area_um2,88037.1
attn_cluster_kv256,die_area_um2,88037.1
attn_cluster_kv256,excepted_endpoints,188
attn_cluster_kv256,exceptions,18
attn_cluster_kv256,hold_slack_ns,0.011815
attn_cluster_kv256,max_delays_ns,1
attn_cluster_kv256,period_ns,1
attn_cluster_kv256,power_mw,86.5884
attn_cluster_kv256,setup_slack_ns,0
attn_cluster_kv256,synth_cells,6504
attn_cluster_kv256,timed_endpoints,17738
attn_cluster_kv256,wire_length_um,251683
attn_cluster_lp,bench_block_cycles,308
attn_cluster_lp,bench_idle_end_ns,7026.5
attn_cluster_lp,bench_idle_start_ns,5026.5
attn_cluster_lp,bench_lanes,16
attn_cluster_lp,bench_load_end_ns,4826.5
attn_cluster_lp,bench_load_start_ns,2978.5
attn_cluster_lp,block_cycles_over_lanes,52
attn_cluster_lp,block_energy_nj,22.8442
attn_cluster_lp,cell_area_um2,1861.66
attn_cluster_lp,core_area_um2,88037.1
attn_cluster_lp,die_area_um2,88037.1
attn_cluster_lp,excepted_endpoints,188
attn_cluster_lp,exceptions,18
attn_cluster_lp,hold_slack_ns,0.009491
attn_cluster_lp,max_delays_ns,1
attn_cluster_lp,period_ns,1
attn_cluster_lp,power_mw,74.1695
attn_cluster_lp,setup_slack_ns,0
attn_cluster_lp,synth_cells,5896
attn_cluster_lp,timed_endpoints,16812
attn_cluster_lp,wire_length_um,241449
attn_tile,bench_block_cycles,308
attn_tile,bench_idle_end_ns,7026.5
attn_tile,bench_idle_start_ns,5026.5
attn_tile,bench_lanes,16
attn_tile,bench_load_end_ns,4826.5
attn_tile,bench_load_start_ns,2978.5
attn_tile,cell_area_um2,5091.07
attn_tile,core_area_um2,7842.87
attn_tile,die_area_um2,8230.12
attn_tile,excepted_endpoints,661
attn_tile,exceptions,3
attn_tile,hold_slack_ns,0.0022
attn_tile,period_ns,1
attn_tile,power_mw,4.64369
attn_tile,setup_slack_ns,0.011294
attn_tile,synth_cells,26153
attn_tile,timed_endpoints,29006
attn_tile,wire_length_um,168159
attn_tile_1200,bench_block_cycles,308
attn_tile_1200,bench_idle_end_ns,5885.12
attn_tile_1200,bench_idle_start_ns,4217.12
attn_tile_1200,bench_lanes,16
attn_tile_1200,bench_load_end_ns,4050.32
attn_tile_1200,bench_load_start_ns,2509.09
attn_tile_1200,cell_area_um2,5133.3
attn_tile_1200,core_area_um2,7842.87
attn_tile_1200,die_area_um2,8230.12
attn_tile_1200,excepted_endpoints,661
attn_tile_1200,exceptions,3
attn_tile_1200,hold_slack_ns,0.01043
attn_tile_1200,period_ns,0.833
attn_tile_1200,power_mw,5.82207
attn_tile_1200,setup_slack_ns,0.017984
attn_tile_1200,synth_cells,26065
attn_tile_1200,timed_endpoints,29134
attn_tile_1200,wire_length_um,171276
