name,figure,value
pampero_ldc,bench_cycles,8821
pampero_ldc,bench_first_write_ns,305.372
pampero_ldc,bench_lanes,4
pampero_ldc,bench_last_write_ns,7657.4
pampero_ldc,bench_pixels_per_kcycle,3961
pampero_ldc,cell_area_um2,9665.26
pampero_ldc,core_area_um2,26120.6
pampero_ldc,die_area_um2,27541.5
pampero_ldc,excepted_endpoints,0
pampero_ldc,exceptions,2
pampero_ldc,hold_slack_ns,-0.012367
pampero_ldc,period_ns,0.889
pampero_ldc,pixels_per_kcycle_per_lane,990.25
pampero_ldc,power_mw,195.15
pampero_ldc,setup_slack_ns,-0.035538
pampero_ldc,synth_cells,55476
pampero_ldc,timed_endpoints,47260
pampero_ldc,wire_length_um,671287
