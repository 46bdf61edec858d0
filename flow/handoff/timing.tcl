set out $::env(HANDOFF_OUT)
set corner $::env(CORNER)
set_thread_count $::env(NUM_THREADS)

read_db $::env(FLOW_OUT)/6_final.odb
source flow/handoff/libraries.tcl

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/pampero_ldc_$corner.spef

# A later set_load is timed wrongly until the net's parasitics are read again, so the output nets get a
# SPEF of their own for the model's load table.
set file [open $out/work/output_nets_$corner.txt w]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
    puts $file [[$bterm getNet] getName]
  }
}
close $file
exec python3 flow/handoff/spef_nets.py $out/pampero_ldc_$corner.spef $out/work/outputs_$corner.spef \
  $out/work/output_nets_$corner.txt

# The timer graph is rebuilt, because the tree builder rewired the clock port and extraction drops the
# router patches. Without it the clock port timing is stale and set_load on a port crashes.
sta::network_changed
read_spef $out/pampero_ldc_$corner.spef

# CONSTRAINTS
tee -variable sdc_log -quiet [list read_sdc $out/pampero_ldc.model.sdc]
puts $sdc_log
if {[regexp {WARNING STA-} $sdc_log]} {
  error "the model SDC has warnings"
}

# INSERTION DELAY
# The model clock pin has an ideal edge, as the tree of the top sees the block.
source flow/handoff/arrivals.tcl
arrivals $out/work/clock_model_$corner.txt

# TIMING MODEL
# finish_model.py writes the port figures of the block into it afterwards.
write_timing_model -library_name pampero_ldc_$corner -cell_name pampero_ldc $out/work/pampero_ldc_$corner.raw.lib
