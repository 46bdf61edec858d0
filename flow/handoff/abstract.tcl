set out $::env(HANDOFF_OUT)
set_thread_count $::env(NUM_THREADS)

read_db $::env(FLOW_OUT)/6_final.odb

# ABSTRACT
# Every layer that holds a shape of the block is obstructed over the whole outline, so the top routes
# nothing across it.
write_abstract_lef -bloat_occupied_layers $out/pampero_ldc.lef

# NETLISTS
write_verilog -remove_cells {TAPCELL* FILLER*} $out/pampero_ldc.v
write_verilog -include_pwr_gnd -remove_cells {TAPCELL* FILLER*} $out/pampero_ldc.pg.v
