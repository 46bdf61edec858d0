# ROUTED ECO
# One routed round of the cell ECO on the routed database: the changes of a change list (round 1) and
# hold repair with delay cells at the capture end, new cells legalized alone, then a detailed route
# on the kept guides, extraction and timing at every corner. mk/backend.mk runs up to three rounds,
# each in a session of its own, and stops when a round meets the targets or gains nothing.
# Pampero-LDC plan, Closure, Routed ECO stage, gives the order, the targets and the stop conditions.
set out $::env(FLOW_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set round $::env(ECO_ROUND)
set changes_file [expr {[info exists ::env(ECO_CHANGES)] ? $::env(ECO_CHANGES) : ""}]
set input [expr {$round == 1 ? "5_3_eco.odb" : "eco_round_[expr {$round - 1}].odb"}]
# Targets in ps on the stage's own extraction. Hold: the release goal of 5 ps with 1 ps kept for the
# sign-off extraction. Setup floor: the 20 ps goal plus the gap between this extraction and the
# sign-off, 2.1 ps in run closing-l, rounded up to 3 ps. Repair aims 3 ps above the hold target,
# since the new wires are routed after the repair has timed them on the placement estimate.
set hold_target 6.0
set setup_floor 23.0
set hold_margin 9.0
set_thread_count $::env(NUM_THREADS)
file mkdir $out/reports
set started [clock seconds]
proc stamp {what} {
  puts "[clock format [clock seconds] -format %T] $what"
}

read_db $out/$input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORNERS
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
# The flow SDC leaves scan_en free, so the clock passes every clock gate and the hold paths of both
# modes are timed; with scan_en held at 1 the gates pass no edge. It also times every functional
# setup path, so its setup slack at SS is at most the func mode's. The copy read here names the port
# reference register picked on an extraction of the round's input at SS (flow/port_reference.tcl).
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

proc corner_slack {corner kind} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $kind]]
}
proc hold_worst {} {
  return [tcl::mathfunc::min {*}[lmap corner {fast typical slow} {corner_slack $corner min}]]
}
proc hold_misses {} {
  set ends {}
  foreach corner {fast typical slow} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
                        -slack_max $::hold_target] {
      lappend ends [get_full_name [$path_end pin]]
    }
  }
  return [llength [lsort -unique $ends]]
}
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

# CHANGE LIST
# One change a line; '#' starts a comment.
#   add MASTER PIN [PIN ...] [at X Y]   a cell of MASTER on the net of the PINs, driving them (X Y in um)
#   swap INSTANCE MASTER                 another master with the same pins: Vt or size
#   remove INSTANCE                      a buffer, its loads joined to its input net
# Every change is checked before any is made, and a bad one stops the stage.
proc macro_at {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return [$inst getName]
      }
    }
  }
  return ""
}
proc read_changes {file} {
  global dbu
  set changes {}
  set handle [open $file]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq ""} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    set where "$file:$number"
    switch -- [lindex $words 0] {
      add {
        set master [[ord::get_db] findMaster [lindex $words 1]]
        if {$master eq "NULL" || [$master isBlock]} {
          error "$where: no standard cell [lindex $words 1]"
        }
        set signals [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}}]
        if {[lsort $signals] ne {A Y}} {
          error "$where: [lindex $words 1] is no buffer or delay cell, which add places"
        }
        set pins [lrange $words 2 end]
        set location {}
        if {[set at [lsearch -exact $pins at]] >= 0} {
          set location [lrange $pins [expr {$at + 1}] end]
          set pins [lrange $pins 0 [expr {$at - 1}]]
          if {[llength $location] != 2 || ![string is double -strict [lindex $location 0]] ||
              ![string is double -strict [lindex $location 1]]} {
            error "$where: 'at' takes X and Y in um"
          }
          set x [expr {round([lindex $location 0] * $dbu)}]
          set y [expr {round([lindex $location 1] * $dbu)}]
          set core [[ord::get_db_block] getCoreArea]
          if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
            error "$where: ($location) lies outside the core"
          }
          if {[set macro [macro_at $x $y]] ne ""} {
            error "$where: ($location) lies on the macro $macro"
          }
        }
        if {![llength $pins]} {
          error "$where: add names no pin"
        }
        set net ""
        foreach name $pins {
          set pin [get_pins -quiet $name]
          if {$pin eq ""} {
            error "$where: no pin $name"
          }
          set iterm [sta::sta_to_db_pin $pin]
          if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            error "$where: $name is not a connected input pin"
          }
          if {$net ne "" && [$iterm getNet] ne $net} {
            error "$where: the pins of one add lie on different nets"
          }
          set net [$iterm getNet]
        }
        lappend changes [list add [$master getName] $pins $location]
      }
      swap {
        lassign [lrange $words 1 end] name master_name
        set inst [[ord::get_db_block] findInst $name]
        set master [[ord::get_db] findMaster $master_name]
        if {$inst eq "NULL"} {
          error "$where: no instance $name"
        }
        if {$master eq "NULL" || [$master isBlock]} {
          error "$where: no standard cell $master_name"
        }
        set old [lsort [lmap mterm [[$inst getMaster] getMTerms] {$mterm getName}]]
        set new [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
        if {$old ne $new} {
          error "$where: $master_name has other pins than [[$inst getMaster] getName]"
        }
        lappend changes [list swap $name $master_name]
      }
      remove {
        set name [lindex $words 1]
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
          error "$where: no instance $name"
        }
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          error "$where: $name is no buffer"
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [llength [$output getBTerms]]} {
          error "$where: $name drives a port or nothing"
        }
        lappend changes [list remove $name]
      }
      default {
        error "$where: unknown change '[lindex $words 0]'"
      }
    }
  }
  close $handle
  return $changes
}
set changes {}
if {$round == 1 && $changes_file ne ""} {
  if {![file exists $changes_file]} {
    error "no change list $changes_file"
  }
  set changes [read_changes $changes_file]
  puts "eco route: [llength $changes] changes read from $changes_file"
}
if {[info exists ::env(ECO_CHECK_ONLY)] && $::env(ECO_CHECK_ONLY)} {
  puts "eco route: change list checked, nothing changed"
  exit
}


# EXTRACTION
# The kit has one rule set, which serves every corner, as in sign-off. A later round reads the
# extraction that the round before wrote after its route.
define_process_corner -ext_model_index 0 X
proc extract {name} {
  global out platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/$name.spef
}
proc read_parasitics {name} {
  global out
  foreach corner {slow typical fast} {
    read_spef -corner $corner $out/$name.spef
  }
}
if {$round == 1} {
  extract eco_round_0
}
# The placement estimate is the source for nets that the repair below changes; every other net keeps
# its extracted parasitics.
estimate_parasitics -placement
read_parasitics eco_round_[expr {$round - 1}]
report_corners "eco route round $round before"
set hold_before [hold_worst]
set setup_before [corner_slack slow max]
set misses_before [hold_misses]
set slew_before [sta::max_slew_violation_count]
set cap_before [sta::max_capacitance_violation_count]

proc write_status {status} {
  global out round
  set file [open $out/eco_round_$round.status w]
  puts $file $status
  close $file
}

# STOP BEFORE ROUTING
# With no change to make and the targets met, the round's input is copied as the stage's result.
if {![llength $changes] && $hold_before >= $hold_target && $setup_before >= $setup_floor} {
  puts [format "eco route round %d: targets met before the round (hold %.1f ps, setup %.1f ps), nothing changed" \
          $round $hold_before $setup_before]
  file copy -force $out/$input $out/5_4_eco_route.odb
  file copy -force $out/eco_round_[expr {$round - 1}].spef $out/5_4_eco_route.spef
  write_status met
  exit
}

# A buffer is removed by odb, since remove_buffers strips every buffer when its argument matches
# nothing and more than the one named in trials here.
proc remove_buffer {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  return [llength $loads]
}

# EDITS
# The routed database keeps guides but no global routing, so the global router is started on it first;
# it routes no net that already has wires, and the incremental session then plans the changed nets.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 $::env(GRT_ADJUST)
set_global_routing_layer_adjustment M2 $::env(GRT_ADJUST_M2)
global_route -allow_congestion
global_route -start_incremental

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set added_by_list 0
foreach change $changes {
  switch -- [lindex $change 0] {
    add {
      lassign $change kind master pins location
      set arguments [list -buffer_cell [lindex [get_lib_cells $master] 0] -load_pins [get_pins $pins] -buffer_name eco_add -net_name eco_add_net]
      if {[llength $location]} {
        lappend arguments -location $location
      }
      set inst [sta::sta_to_db_inst [insert_buffer {*}$arguments]]
      puts "eco route: added [$inst getName] ($master) before [join $pins {, }]"
      incr added_by_list
    }
    swap {
      lassign $change kind name master
      set inst [$block findInst $name]
      puts "eco route: $name [[$inst getMaster] getName] to $master"
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
    remove {
      set name [lindex $change 1]
      set loads [remove_buffer [$block findInst $name]]
      puts "eco route: removed $name, $loads loads joined to its input net"
    }
  }
}

# HOLD REPAIR
# Delay cells at the capture end, from the kit's HB cells and buffers, at every corner, with setup kept
# at the floor.
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_floor -max_buffer_percent 5 -verbose
set_dont_use $delay_cells

# The resizer leaves some endpoints under its margin (RSZ-0064), such as a scan input whose port
# buffer drives one long net. Each gets a delay cell of its own at the pin, from HB1xp67 up to
# HB4xp67, the smallest that reaches the margin with setup kept at the floor.
proc pin_slack {pin kind} {
  # get_property gives the worst slack over the corners, in ps.
  return [get_property $pin [expr {$kind eq "min" ? "slack_min" : "slack_max"}]]
}
proc pin_hold_fixes {} {
  global hold_margin setup_floor dbu
  set fixed 0
  set tried [dict create]
  for {set pass 0} {$pass < 500} {incr pass} {
    set target ""
    foreach corner {fast typical slow} {
      foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 50 -endpoint_path_count 1 \
                          -slack_max $hold_margin] {
        set name [get_full_name [$path_end pin]]
        if {![dict exists $tried $name]} {
          set target $name
          break
        }
      }
      if {$target ne ""} {
        break
      }
    }
    if {$target eq ""} {
      break
    }
    dict set tried $target 1
    set pin [get_pins $target]
    set before [pin_slack $pin min]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
    set cell [sta::sta_to_db_inst [insert_buffer -buffer_cell [lindex [get_lib_cells HB1xp67_ASAP7_75t_R] 0] -load_pins $pin \
                                     -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name hold_pin]]
    set kept ""
    foreach size {1 2 3 4} {
      $cell swapMaster [[ord::get_db] findMaster HB${size}xp67_ASAP7_75t_R]
      if {[pin_slack $pin max] < $setup_floor} {
        break
      }
      set kept HB${size}xp67_ASAP7_75t_R
      if {[pin_slack $pin min] >= $hold_margin} {
        break
      }
    }
    if {$kept eq ""} {
      remove_buffer $cell
      puts [format "pin hold fix: %s %.1f ps, no delay cell keeps setup at %.1f ps" $target $before $setup_floor]
      continue
    }
    $cell swapMaster [[ord::get_db] findMaster $kept]
    puts [format "pin hold fix: %s %.1f to %.1f ps with %s %s (setup %.1f ps)" $target $before [pin_slack $pin min] \
            [$cell getName] $kept [pin_slack $pin max]]
    incr fixed
  }
  return $fixed
}
unset_dont_use $delay_cells
set pin_fixes [pin_hold_fixes]
set_dont_use $delay_cells

set new_insts {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend new_insts $inst
  } elseif {[[$inst getMaster] getWidth] != [[[ord::get_db] findMaster [dict get $before $name]] getWidth]} {
    lappend resized $inst
  }
}
set removed [expr {[dict size $before] + [llength $new_insts] - [llength [$block getInsts]]}]

# SRAM INPUTS
# Delay cells that the repair put beside an SRAM pin sit in the pin channel. They move to the end of
# the channel that faces their source, beside the A registers, as at the tree stage.
set moved 0
foreach inst $new_insts {
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set macro_pin ""
  foreach iterm [$output getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro_pin $iterm
    }
  }
  if {$macro_pin eq ""} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL" && [lsearch -exact $new_insts [$driver getInst]] >= 0} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$driver eq "NULL"} {
    continue
  }
  set box [[$macro_pin getInst] getBBox]
  set source_box [[$driver getInst] getBBox]
  set pin_box [$macro_pin getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {([$source_box yMin] + [$source_box yMax]) / 2 > ([$box yMin] + [$box yMax]) / 2} {
    set y [expr {[$box yMax] + $dbu}]
  } else {
    set y [expr {[$box yMin] - 2 * $dbu}]
  }
  $inst setLocation $x $y
  incr moved
}

# LEGALIZATION
# Only new and resized cells move: every other placed cell is LOCKED around the legalizer, and set
# PLACED again after it. The pin channels between facing macros are blocked for the legalizer, which
# leaves them to the wires and the grid.
set channels {}
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach left $macros {
  foreach right $macros {
    set a [$left getBBox]
    set b [$right getBBox]
    set gap [expr {[$b xMin] - [$a xMax]}]
    set low [expr {max([$a yMin], [$b yMin])}]
    set high [expr {min([$a yMax], [$b yMax])}]
    if {$gap > 0 && $gap <= 40 * $dbu && $high > $low} {
      lappend channels [odb::dbBlockage_create $block [$a xMax] $low [$b xMin] $high]
    }
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0 && [lsearch -exact $resized $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $new_insts {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach blockage $channels {
  odb::dbBlockage_destroy $blockage
}
check_placement -verbose
foreach inst [concat $new_insts $resized] {
  if {![$inst isPlaced]} {
    error "[$inst getName] is not placed"
  }
  set box [$inst getBBox]
  foreach corner [list [list [$box xMin] [$box yMin]] [list [$box xMax] [$box yMax]]] {
    if {[set macro [macro_at {*}$corner]] ne ""} {
      error "[$inst getName] lies on the macro $macro"
    }
  }
}
global_connect
global_route -end_incremental
report_corners "eco route round $round repaired"

set touched [dict create]
foreach inst [concat $new_insts $resized] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
stamp [format "eco route round %d: %d cells added (%d by the change list, %d at single pins, %d moved to channel ends), %d resized, %d removed, %d nets touched" \
         $round [llength $new_insts] $added_by_list $pin_fixes $moved [llength $resized] $removed [dict size $touched]]

# DETAILED ROUTE
# A new session's detailed router rips up and reroutes every net that has a guide, and the wires it
# reads back from the database are not clean for it (trials eco-add-1 to eco-add-3 in the record of
# release 1.4), so every signal wire is destroyed and the whole block is routed again on its guides:
# the kept guides of untouched nets and the new guides of the changed ones.
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
set unguided 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
    puts "eco route: no guide for [$net getName]"
    incr unguided
  }
}
if {$unguided} {
  error "$unguided nets have no guide"
}
stamp "eco route round $round: $destroyed wires destroyed, detailed route"
set command [list detailed_route -output_drc $out/reports/eco_round_${round}_drc.rpt \
               -droute_end_iter $::env(ROUTE_ITERATIONS) -drc_report_iter_step 1 -verbose 1]
tee -variable detail_log $command
set markers [regexp -all -inline {Number of violations = (\d+)} $detail_log]
if {![llength $markers]} {
  error "no violation count in the detailed route log"
}
set violations [lindex $markers end]
if {$violations > 0} {
  write_db $out/eco_round_${round}_failed.odb
  error "the detailed route left $violations violations"
}
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
write_db $out/eco_round_$round.odb

# TIMING AFTER THE ROUND
extract eco_round_$round
read_parasitics eco_round_$round
report_corners "eco route round $round routed"
set hold_after [hold_worst]
set setup_after [corner_slack slow max]
set misses_after [hold_misses]
set slew_after [sta::max_slew_violation_count]
set cap_after [sta::max_capacitance_violation_count]
report_check_types -max_slew -max_capacitance -violators
set minutes [expr {([clock seconds] - $started) / 60.0}]
puts [format "eco route round %d: hold endpoints under %.0f ps %d before, %d after; hold %.1f to %.1f ps; setup %.1f to %.1f ps; cells added %d, resized %d, removed %d; nets touched %d, rerouted %d; router violations %d; slew misses %d to %d, capacitance misses %d to %d; %.1f min" \
        $round $hold_target $misses_before $misses_after $hold_before $hold_after $setup_before $setup_after \
        [llength $new_insts] [llength $resized] $removed [dict size $touched] $destroyed $violations \
        $slew_before $slew_after $cap_before $cap_after $minutes]
if {$slew_after > $slew_before || $cap_after > $cap_before} {
  error "the round added slew or capacitance misses"
}
file copy -force $out/eco_round_$round.odb $out/5_4_eco_route.odb
file copy -force $out/eco_round_$round.spef $out/5_4_eco_route.spef
if {$hold_after >= $hold_target && $setup_after >= $setup_floor} {
  write_status met
} elseif {$hold_after <= $hold_before + 0.1} {
  write_status no_gain
} else {
  write_status continue
}

set fields {fanout capacitance slew}
report_checks -path_delay max -group_path_count 20 -corner slow -fields $fields -digits 1 > $out/reports/eco_route_setup.rpt
foreach corner {typical fast} {
  report_checks -path_delay min -group_path_count 20 -corner $corner -digits 1 > $out/reports/eco_route_hold_$corner.rpt
}
