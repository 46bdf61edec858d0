# Every flop must be clocked in every mode. A clock gate whose enable or test enable is held at 1 by
# case analysis passes no edge in OpenSTA, so a mode SDC can leave the registers behind it untimed.
set out $::env(FLOW_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set database [expr {[info exists ::env(MODE_DB)] ? $::env(MODE_DB) : "6_final.odb"}]
set sdc $::env(MODE_SDC)

read_db $out/$database

# TYPICAL CORNER
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
foreach vt {LVT RVT SLVT} {
  foreach group [list AO_${vt}_TT_nldm_211120 INVBUF_${vt}_TT_nldm_220122 OA_${vt}_TT_nldm_211120 \
                      SIMPLE_${vt}_TT_nldm_211120 SEQ_${vt}_TT_nldm_220123] {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_$group.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
set ::clock_tree_built 1
read_sdc $sdc

# CLOCKED FLOPS
# A flop counts as clocked where the timer has a clock arrival at its clock pin, as the port budgets'
# mean arrival counts it.
set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
set flops 0
set unclocked {}
foreach pin [get_pins -hierarchical */CLK] {
  if {![regexp {^(SDFH|DFFH|DFFL)} [[[$pin instance] cell] name]]} continue
  incr flops
  if {![dict exists $arrivals core_clk $pin]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {$flops == 0} {
  error "no flops found in $database"
}
puts [format "mode clocks %s: %d of %d flops clocked" $sdc [expr {$flops - [llength $unclocked]}] $flops]
if {[llength $unclocked]} {
  puts "unclocked, first five: [lrange $unclocked 0 4]"
  exit 1
}
