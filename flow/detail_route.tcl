set out $::env(FLOW_OUT)
set_thread_count $::env(NUM_THREADS)
file mkdir $out/reports

read_db $out/5_1_grt.odb

# DETAILED ROUTE
# ROUTE_ITERATIONS can bound a trial route below the router limit of 64.
set_routing_layers -signal M2-M7 -clock M5-M7
set command [list detailed_route -output_drc $out/reports/route_drc.rpt \
               -droute_end_iter $::env(ROUTE_ITERATIONS) -drc_report_iter_step 1 -verbose 1]
tee -variable detail_log $command

# DRC MARKERS
# Sign-off runs the router's checker again. The count here is for the run record, and a count that cannot
# be read stops the stage.
set markers [regexp -all -inline {Number of violations = (\d+)} $detail_log]
if {![llength $markers]} {
  error "no violation count in the detailed route log"
}
puts "detailed route: [lindex $markers end] DRC markers left"
if {![design_is_routed]} {
  error "the design has unrouted nets"
}

write_db $out/5_2_route.odb
