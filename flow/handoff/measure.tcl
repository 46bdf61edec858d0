set out $::env(HANDOFF_OUT)
set work $out/work
set corner $::env(CORNER)
set_thread_count $::env(NUM_THREADS)

read_db $::env(FLOW_OUT)/6_final.odb
source flow/handoff/libraries.tcl
sta::network_changed
read_spef $out/pampero_ldc_$corner.spef
read_sdc $out/pampero_ldc.model.sdc
source flow/handoff/arrivals.tcl

# PORT FIGURES
# write_timing_model leaves out derates, clock uncertainty and the clock gate enable checks, and
# gives outputs their late arrival only. The block is therefore timed here with zero port delays, and
# finish_model.py writes the figures into a late and an early model. Each output is timed at every
# load of the raw model, and its parasitics are read again after each load. This is a separate
# session because set_load crashes the timer in the session that extracts and writes the model.
set file [open $work/pampero_ldc_$corner.raw.lib]
set text [read $file]
close $file
if {![regexp {variable_1 : total_output_net_capacitance;\s*index_1\("([^"]+)"\)} $text -> loads]} {
  error "no output load table in the raw model"
}

set_input_delay 0 -clock core_clk [all_inputs -no_clocks]
set_output_delay 0 -clock core_clk [all_outputs]
set file [open $work/ports_$corner.txt w]
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
puts $file [format "area %.3f" [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]

proc slacks {port} {
  set slacks {}
  foreach side {max min} {
    foreach edge {rise fall} {
      lappend slacks [get_property $port slack_${side}_$edge]
    }
  }
  return $slacks
}

foreach port [all_inputs -no_clocks] {
  puts $file "input [get_full_name $port] [slacks $port]"
}
foreach load [split $loads ,] {
  set_load [string trim $load] [all_outputs]
  read_spef $work/outputs_$corner.spef
  foreach port [all_outputs] {
    puts $file "output [get_full_name $port] [string trim $load] [slacks $port]"
  }
}
close $file

# CLOCK ARRIVAL IN EACH MODE
# For the stand-alone SDCs, the case analysis, drivers and loads of each mode in turn. set_load on the
# clock and input ports crashes the timer once it has timed the block, so the graph is rebuilt first,
# which drops the parasitics too.
foreach mode $::env(MODES) {
  sta::network_changed
  read_spef $out/pampero_ldc_$corner.spef
  tee -variable sdc_log -quiet [list read_sdc $out/work/pampero_ldc.$mode.clock.sdc]
  puts $sdc_log
  if {[regexp {WARNING STA-} $sdc_log]} {
    error "the $mode clock SDC has warnings"
  }
  arrivals $out/work/clock_${mode}_$corner.txt
}
