name,figure,value
smg_tile,bench_cycles,32392
smg_tile,bench_dir_to_update_max_cycles,14
smg_tile,bench_gapped_updates_per_kcycle,645
smg_tile,bench_ring_latency_cycles,2
smg_tile,bench_updates_per_kcycle,703
smg_tile,cell_area_um2,12178.1
smg_tile,core_area_um2,26319.5
smg_tile,die_area_um2,27077.5
smg_tile,excepted_endpoints,0
smg_tile,exceptions,2
smg_tile,hold_slack_ns,0.012063
smg_tile,period_ns,0.941
smg_tile,power_mw,109.826
smg_tile,setup_slack_ns,0.003742
smg_tile,synth_cells,78809
smg_tile,timed_endpoints,47726
smg_tile,wire_length_um,609296
smg_tile_status,bench_cycles,32397
smg_tile_status,bench_dir_to_update_max_cycles,15
smg_tile_status,bench_gapped_updates_per_kcycle,645
smg_tile_status,bench_ring_latency_cycles,2
smg_tile_status,bench_updates_per_kcycle,703
smg_tile_status,cell_area_um2,12178.1
smg_tile_status,core_area_um2,26319.5
smg_tile_status,die_area_um2,27077.5
smg_tile_status,excepted_endpoints,0
smg_tile_status,exceptions,2
smg_tile_status,hold_slack_ns,0.012063
smg_tile_status,period_ns,0.941
smg_tile_status,power_mw,109.829
smg_tile_status,setup_slack_ns,0.003742
smg_tile_status,synth_cells,78804
smg_tile_status,timed_endpoints,47726
smg_tile_status,wire_length_um,609296
