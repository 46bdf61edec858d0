set out $::env(FLOW_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 8}]
# Slack targets in ps: the release goals of 20 ps of setup and 5 ps of hold, with 2 and 1 ps kept
# for the sign-off extraction.
set setup_target 22.0
set hold_target 6.0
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
# The flow SDC with its port reference register picked on an extraction at SS (flow/port_reference.tcl)
set ::clock_tree_built 1
tee -variable sdc_log -quiet [list read_sdc $::env(ECO_SDC)]
puts $sdc_log
if {[regexp {WARNING STA-} $sdc_log]} {
  error "the flow SDC has warnings"
}
if {![[sta::find_clock core_clk] is_propagated]} {
  error "core_clk is not propagated after the SDC"
}
source $platform/setRC.tcl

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

extract eco_0
report_corners "routed"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# FLAVOUR SWAPS
# Every repair here swaps a cell for the same cell in another Vt, so footprint, pins and wires stay
# as routed. Buffering and slew repair stay in the global route stage, because buffers inserted on
# the routed database crash the detailed router. For hold, a cell on a failing hold path at the fast
# or typical corner goes to the next slower Vt, from the capture end back to the launching register.
# A hold swap is taken back when it worsens setup at the slow corner or the slew limit at any corner.
proc flavour {master} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> base vt]} {
    return ""
  }
  return [list $base $vt]
}

proc slower {master} {
  set parts [flavour $master]
  if {$parts eq ""} {
    return ""
  }
  lassign $parts base vt
  set next [dict get {SL L L R R ""} $vt]
  if {$next eq ""} {
    return ""
  }
  return $base$next
}

proc setup_worst {} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
}

proc setup_total {} {
  return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]
}

proc hold_swaps {corner margin} {
  set swaps 0
  set tried [dict create]
  for {set pass 0} {$pass < 500} {incr pass} {
    # Paths found before a swap are stale after it, so only names are kept and the search starts again.
    set candidate ""
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 200 -endpoint_path_count 1 \
                        -slack_max $margin] {
      # The path's pins run from the endpoint back to the launching register, then into its clock.
      foreach pin [lrange [[$path_end path] pins] 1 end] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
          break
        }
        # The launching register is the last candidate, since a slower Vt also delays its clock to output.
        set launch [regexp {^(S?DFF|SDF)} [[$inst getMaster] getName]]
        set new [slower [[$inst getMaster] getName]]
        if {$new ne "" && ![dict exists $tried [$inst getName]]} {
          set master [[ord::get_db] findMaster $new]
          if {$master ne "NULL" && [$master getWidth] == [[$inst getMaster] getWidth]} {
            set candidate [list [$inst getName] [[$inst getMaster] getName] $new]
            break
          }
        }
        if {$launch} {
          break
        }
      }
      if {$candidate ne ""} {
        break
      }
    }
    if {$candidate eq ""} {
      break
    }
    lassign $candidate name old new
    dict set tried $name 1
    set inst [[ord::get_db_block] findInst $name]
    set before [setup_worst]
    set before_total [setup_total]
    set before_slew [sta::max_slew_violation_count]
    $inst swapMaster [[ord::get_db] findMaster $new]
    if {[setup_worst] < min($::setup_target, $before) || [setup_total] < $before_total - 0.01 ||
        [sta::max_slew_violation_count] > $before_slew} {
      $inst swapMaster [[ord::get_db] findMaster $old]
    } else {
      incr swaps
    }
  }
  return $swaps
}

# ROUTER CALLBACKS
# The swaps are made on this session's database for timing only, and the final masters are set on
# a second copy of the routed database. A swap with the global router idle crashes in its callbacks,
# and in incremental mode the router strips the wires of swapped cells.
global_route -start_incremental
set original [dict create]
foreach inst [$block getInsts] {
  dict set original [$inst getName] [[$inst getMaster] getName]
}

proc faster {master} {
  set parts [flavour $master]
  if {$parts eq ""} {
    return ""
  }
  lassign $parts base vt
  set next [dict get {R L L SL SL ""} $vt]
  if {$next eq ""} {
    return ""
  }
  return $base$next
}

# Pins over the slew limit get the driver of their net in the next faster Vt, which drives harder.
proc slew_swaps {} {
  set swaps 0
  tee -variable text -quiet {report_check_types -max_slew -violators}
  set drivers [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
      continue
    }
    dict set drivers [[$driver getInst] getName] 1
  }
  foreach name [dict keys $drivers] {
    set inst [[ord::get_db_block] findInst $name]
    set new [faster [[$inst getMaster] getName]]
    if {$new eq "" || [regexp {^(S?DFF|SDF|ICG)} $new]} {
      continue
    }
    set master [[ord::get_db] findMaster $new]
    if {$master ne "NULL" && [$master getWidth] == [[$inst getMaster] getWidth]} {
      $inst swapMaster $master
      incr swaps
    }
  }
  return $swaps
}

# CLOCK PIN SLEW
# The sign-off holds register clock pins to 60 ps of slew at the typical corner, and the release aims
# at 55 ps. A clock gate or clock buffer whose loads exceed 54 ps there goes to the next faster Vt if
# setup at the slow corner and hold at the fast and typical corners stay at their targets.
set clock_slew_limit 54.0
set clock_pins [all_registers -clock_pins]

proc typical_slew {pin} {
  set scene [sta::find_scene typical]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set slew [$vertex slew_scenes_string $transition $scene max 0 3]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

proc clock_slew_misses {} {
  global clock_pins clock_slew_limit
  set drivers [dict create]
  foreach pin $clock_pins {
    if {[typical_slew $pin] <= $clock_slew_limit} {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
      error "no driver for the clock pin [get_full_name $pin]"
    }
    dict incr drivers [[$driver getInst] getName]
  }
  return $drivers
}

proc hold_worst {} {
  set worst 1e30
  foreach corner {fast typical} {
    set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]])}]
  }
  return $worst
}

proc clock_slew_swaps {} {
  set swaps 0
  dict for {name pins} [clock_slew_misses] {
    set inst [[ord::get_db_block] findInst $name]
    set old [[$inst getMaster] getName]
    set new [faster $old]
    if {$new eq ""} {
      puts "clock slew: $name ($old, $pins pins over) has no faster Vt"
      continue
    }
    set master [[ord::get_db] findMaster $new]
    if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} {
      puts "clock slew: $name ($old) has no $new of its width"
      continue
    }
    set before [setup_worst]
    set before_total [setup_total]
    set before_hold [hold_worst]
    $inst swapMaster $master
    if {[setup_worst] < min($::setup_target, $before) || [setup_total] < $before_total - 0.01 ||
        [hold_worst] < min($::hold_target, $before_hold)} {
      $inst swapMaster [[ord::get_db] findMaster $old]
      puts "clock slew: $name to $new taken back (setup [setup_worst], hold [hold_worst] ps)"
    } else {
      puts "clock slew: $name $old to $new ($pins pins over $::clock_slew_limit ps at TT)"
      incr swaps
    }
  }
  return $swaps
}

# SETUP SWAPS ALONG THE PATH
# The resizer's repair stops where its move on the worst path is a resize, which is taken back here.
# A cell on a failing setup path at the slow corner then goes to the next faster Vt, from the
# endpoint back to the launching register, if the worst or the total negative setup slack gets better
# and neither hold nor slew gets worse.
proc setup_swaps {} {
  set swaps 0
  set tried [dict create]
  for {set pass 0} {$pass < 300} {incr pass} {
    set candidate ""
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 50 -endpoint_path_count 1 \
                        -slack_max $::setup_target] {
      foreach pin [lrange [[$path_end path] pins] 1 end] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
          break
        }
        set master [[$inst getMaster] getName]
        if {[regexp {^(S?DFF|SDF|ICG)} $master]} {
          break
        }
        set new [faster $master]
        if {$new ne "" && ![dict exists $tried [$inst getName]]} {
          set target [[ord::get_db] findMaster $new]
          if {$target ne "NULL" && [$target getWidth] == [[$inst getMaster] getWidth]} {
            set candidate [list [$inst getName] $master $new]
            break
          }
        }
      }
      if {$candidate ne ""} {
        break
      }
    }
    if {$candidate eq ""} {
      break
    }
    lassign $candidate name old new
    dict set tried $name 1
    set inst [[ord::get_db_block] findInst $name]
    set before_total [setup_total]
    set before_worst [setup_worst]
    set before_hold [hold_worst]
    set before_slew [sta::max_slew_violation_count]
    $inst swapMaster [[ord::get_db] findMaster $new]
    if {[setup_total] <= $before_total && [setup_worst] <= $before_worst ||
        [hold_worst] < min($::hold_target, $before_hold) || [sta::max_slew_violation_count] > $before_slew} {
      $inst swapMaster [[ord::get_db] findMaster $old]
    } else {
      incr swaps
    }
  }
  return $swaps
}

for {set round 1} {$round <= $rounds} {incr round} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  repair_timing -setup -setup_margin $setup_target -repair_tns 100 -max_passes 200 -skip_pin_swap -skip_gate_cloning -skip_size_down \
    -skip_buffering -skip_buffer_removal -skip_last_gasp -match_cell_footprint

  # A swap that changed a cell's size is taken back, since it would need legalization and wires.
  set reverted 0
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      error "the setup repair added $name, which the routed database has no wires for"
    }
    set old [dict get $masters $name]
    if {$old eq [[$inst getMaster] getName]} {
      continue
    }
    if {[lindex [flavour $old] 0] ne [lindex [flavour [[$inst getMaster] getName]] 0]} {
      $inst swapMaster [[ord::get_db] findMaster $old]
      incr reverted
    } else {
      incr swapped
    }
  }
  incr swapped [setup_swaps]
  set slew_swapped [slew_swaps]
  incr slew_swapped [clock_slew_swaps]
  set hold_swapped 0
  foreach corner {fast typical} {
    incr hold_swapped [hold_swaps $corner $hold_target]
  }
  puts "eco round $round: $swapped setup swaps to a faster Vt ($reverted resizes taken back), $slew_swapped slew swaps (data and clock) to a faster Vt, $hold_swapped hold swaps to a slower Vt"
  report_corners "eco round $round"
  if {$swapped + $slew_swapped + $hold_swapped == 0} {
    break
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
set misses [clock_slew_misses]
set count 0
dict for {name pins} $misses {
  incr count $pins
}
puts "eco: $count clock pins over $clock_slew_limit ps at TT, behind [dict size $misses] drivers"

# ROUTED COPY
proc wire_count {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}

set routed [odb::dbDatabase_create]
odb::read_db $routed $out/5_2_route.odb
set routed_block [[$routed getChip] getBlock]
set wires_before [wire_count $routed_block]
set changes 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $original $name]} {
    error "the repair added $name, which the routed database has no wires for"
  }
  if {$master eq [dict get $original $name]} {
    continue
  }
  set target [$routed_block findInst $name]
  set new [$routed findMaster $master]
  if {$target eq "NULL" || $new eq "NULL" || [$new getWidth] != [[$target getMaster] getWidth]} {
    error "cannot swap $name to $master on the routed copy"
  }
  $target swapMaster $new
  incr changes
}
set wires_after [wire_count $routed_block]
puts "eco: $changes cells swapped on the routed copy, routed nets $wires_before before and $wires_after after"
if {$wires_after != $wires_before} {
  error "the swaps changed the routing of [expr {$wires_before - $wires_after}] nets"
}
odb::write_db $routed $out/5_3_eco.odb

# REPORTS
set fields {fanout capacitance slew}
report_checks -path_delay max -group_path_count 20 -corner slow -fields $fields -digits 1 > $out/reports/eco_setup.rpt
foreach corner {typical fast} {
  report_checks -path_delay min -group_path_count 20 -corner $corner -digits 1 > $out/reports/eco_hold_$corner.rpt
}
