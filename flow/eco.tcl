set out $::env(FLOW_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 2}]
set_thread_count $::env(NUM_THREADS)
file mkdir $out/reports

read_db $out/5_2_route.odb
set block [ord::get_db_block]

# CORNERS
# Hold is judged at all three corners, so the typical one is loaded as well.
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
suppress_message EST 27
define_corners slow typical fast
foreach corner {slow typical fast} process {SS TT FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group [list AO_${vt}_${process}_nldm_211120 INVBUF_${vt}_${process}_nldm_220122 \
                        OA_${vt}_${process}_nldm_211120 SIMPLE_${vt}_${process}_nldm_211120 SEQ_${vt}_${process}_nldm_220123] {
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_$group.lib*]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_64x64.lib
}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3*}
set_dont_use [get_lib_cells $dont_use]

# CONSTRAINTS
set ::clock_tree_built 1
tee -variable sdc_log -quiet {read_sdc constraints/pampero_ldc.flow.sdc}
puts $sdc_log
if {[regexp {WARNING STA-} $sdc_log]} {
  error "the flow SDC has warnings"
}
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

proc report_corners {title} {
  foreach corner {slow typical fast} {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach value [list [sta::worst_slack_scene $scene max] [sta::total_negative_slack_scene_cmd $scene max] \
                        [sta::worst_slack_scene $scene min] [sta::total_negative_slack_scene_cmd $scene min]] {
      lappend figures [sta::time_sta_ui $value]
    }
    puts [format "%s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $title $corner {*}$figures]
  }
}

# EXTRACTION
# The kit has one rule set, which serves every corner, as in sign-off.
define_process_corner -ext_model_index 0 X
proc extract {name} {
  global out platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/$name.spef
  foreach corner {slow typical fast} {
    read_spef -corner $corner $out/$name.spef
  }
}

proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $state
}

extract eco_0
report_corners "routed"
report_check_types -max_slew -max_capacitance -max_fanout -violators

for {set round 1} {$round <= $rounds} {incr round} {
  set scenes {}
  foreach corner {slow typical fast} {
    lappend scenes [sta::find_scene $corner]
  }
  set setup_clean [expr {[sta::worst_slack_scene [sta::find_scene slow] max] >= 0}]
  set hold_clean 1
  foreach scene $scenes {
    if {[sta::worst_slack_scene $scene min] < 0} {
      set hold_clean 0
    }
  }
  tee -variable check_log -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set electrical_clean [expr {![regexp {VIOLATED} $check_log]}]
  if {$setup_clean && $hold_clean && $electrical_clean} {
    puts "eco round $round: clean, nothing to repair"
    break
  }

  # REPAIR
  # Buffers are never removed here, so every net whose wiring changes touches a new, resized or moved
  # cell, and only those nets lose their wires.
  # The routed database keeps no global routing, so the router plans every net again first. Without
  # that plan the detailed router read guides that missed the pins of untouched nets and crashed.
  set before [cell_state]
  set_global_routing_layer_adjustment M2-M7 $::env(GRT_ADJUST)
  set_global_routing_layer_adjustment M2 $::env(GRT_ADJUST_M2)
  global_route -allow_congestion -congestion_iterations 30
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -repair_tns 100 -skip_buffer_removal -max_passes 200
  repair_timing -hold -hold_margin 4 -skip_buffer_removal -max_buffer_percent 5

  # LEGALIZATION
  # Cells that the repair left alone are locked, so that only new and resized cells move.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
      lappend changed $inst
    }
  }
  set changed [lsort -unique $changed]
  check_placement -verbose

  # ROUTING OF CHANGED NETS
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
  }
  set nets [lsort -unique $nets]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco round $round: [llength $changed] cells new, resized or moved, [llength $nets] nets to route again"
  global_route -end_incremental -congestion_report_file $out/reports/eco_congestion_$round.rpt
  tee -variable detail_log [list detailed_route -output_drc $out/reports/eco_drc_$round.rpt -verbose 1]
  set markers [regexp -all -inline {Number of violations = (\d+)} $detail_log]
  if {![llength $markers]} {
    error "no violation count in the detailed route log of round $round"
  }
  puts "eco round $round: detailed route left [lindex $markers end] DRC markers"
  if {![design_is_routed]} {
    error "the design has unrouted nets after round $round"
  }

  extract eco_$round
  report_corners "eco round $round"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

write_db $out/5_3_eco.odb

# REPORTS
set fields {fanout capacitance slew}
report_checks -path_delay max -group_path_count 20 -corner slow -fields $fields -digits 1 > $out/reports/eco_setup.rpt
foreach corner {typical fast} {
  report_checks -path_delay min -group_path_count 20 -corner $corner -digits 1 > $out/reports/eco_hold_$corner.rpt
}
