name,figure,value
pampero_ldc,bench_cycles,11633
pampero_ldc,bench_first_write_ns,305.372
pampero_ldc,bench_lanes,3
pampero_ldc,bench_last_write_ns,10157.3
pampero_ldc,bench_pixels_per_kcycle,2956
pampero_ldc,cell_area_um2,9141.85
pampero_ldc,core_area_um2,25490.3
pampero_ldc,die_area_um2,26894.2
pampero_ldc,excepted_endpoints,0
pampero_ldc,exceptions,1
pampero_ldc,hold_slack_ns,0.007362
pampero_ldc,period_ns,0.889
pampero_ldc,pixels_per_kcycle_per_lane,985.333
pampero_ldc,power_mw,192.374
pampero_ldc,setup_slack_ns,0.014613
pampero_ldc,synth_cells,53906
pampero_ldc,timed_endpoints,60157
pampero_ldc,wire_length_um,586134
