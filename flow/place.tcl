set out $::env(FLOW_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(NUM_THREADS)
file mkdir $out/reports

read_db $out/2_floorplan.odb

# CORNERS
# The SRAM views are typical only and serve both corners. The kit's Liberty repeats a few known
# complaints (output pin timing groups, arcs that differ between corners), which are silenced.
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
define_corners slow fast
foreach corner {slow fast} process {SS FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group [list AO_${vt}_${process}_nldm_211120 INVBUF_${vt}_${process}_nldm_220122 \
                        OA_${vt}_${process}_nldm_211120 SIMPLE_${vt}_${process}_nldm_211120 SEQ_${vt}_${process}_nldm_220123] {
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_$group.lib*]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_64x64.lib
}
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3*}]

# CONSTRAINTS
# Every warning while the SDC is read (an object that matches nothing, above all) stops the flow.
tee -variable sdc_log -quiet {read_sdc constraints/pampero_ldc.flow.sdc}
puts $sdc_log
if {[regexp {WARNING STA-} $sdc_log]} {
  error "the flow SDC has warnings"
}
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

proc fail_on_unconstrained {} {
  tee -variable setup_log -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks}
  if {[string trim $setup_log] ne ""} {
    puts $setup_log
    error "check_setup found unconstrained or unclocked objects"
  }
}
fail_on_unconstrained

# TIE CELLS
# Synthesis leaves one tie cell of each kind. Each load gets its own, placed beside it.
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.6 -pad_left 1 -pad_right 1

# PORT BUFFERS AND ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLY CONNECTIONS
global_connect
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are unconnected"
}

write_db $out/3_place.odb
write_def $out/3_place.def

# TIMING REPORTS
estimate_parasitics -placement
fail_on_unconstrained
report_checks -path_delay max -group_path_count 20 -corner slow -fields {fanout capacitance slew} -digits 1 \
  > $out/reports/place_setup.rpt
report_checks -path_delay min -group_path_count 20 -corner fast -digits 1 > $out/reports/place_hold.rpt

# SUMMARY
proc report_summary {} {
  report_tns -digits 1
  report_wns -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set by_vt [dict create L 0 R 0 SL 0]
  set cells 0
  set taps 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
      incr taps
      continue
    }
    incr cells
    regexp {_75t_(\w+)$} [$master getName] -> vt
    dict incr by_vt $vt
  }
  puts "cells $cells (taps and end caps $taps)"
  dict for {vt count} $by_vt {
    puts [format "cells %-2s %6d  %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
  }
  report_design_area
}
tee -file $out/reports/place_summary.rpt report_summary

# CONGESTION
# Global routing runs after the database is written, for its overflow figures only.
global_route -allow_congestion -verbose -congestion_report_file $out/reports/place_congestion.rpt
