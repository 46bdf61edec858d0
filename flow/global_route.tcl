set out $::env(FLOW_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(NUM_THREADS)
file mkdir $out/reports

read_db $out/4_cts.odb

# CORNERS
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

proc report_corners {title} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach value [list [sta::worst_slack_scene $scene max] [sta::total_negative_slack_scene_cmd $scene max] \
                        [sta::worst_slack_scene $scene min] [sta::total_negative_slack_scene_cmd $scene min]] {
      lappend figures [sta::time_sta_ui $value]
    }
    puts [format "%s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $title $corner {*}$figures]
  }
}

# CLOCK PARASITICS
# The global-route estimate puts clock nets with many pins 30 to 100 ps late, while the routed clock
# stays within about 10 ps of the placement estimate, so repair here times the clock nets on the
# placement estimate and every other net on its global route. Both estimates are written as SPEF,
# the clock nets' sections of the first replace those of the second, and the merged file is read at
# each corner.
set_wire_rc -clock -layers {M5 M6}
proc estimate_with_placed_clock {} {
  global out
  estimate_parasitics -placement -spef_file $out/estimate_placement.spef
  estimate_parasitics -global_routing -spef_file $out/estimate_global.spef
  set clock_nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set clock_nets [string map {\\ {}} [$net getName]] 1
    }
  }
  foreach corner {slow fast} {
    set sections [dict create]
    set name ""
    set in [open $out/estimate_placement_$corner.spef]
    while {[gets $in line] >= 0} {
      if {[string match "*D_NET *" $line]} {
        set name [string map {\\ {}} [lindex [split $line " "] 1]]
        if {![dict exists $clock_nets $name]} {
          set name ""
        }
      }
      if {$name ne ""} {
        dict append sections $name "$line\n"
      }
      if {$line eq "*END"} {
        set name ""
      }
    }
    close $in
    set replaced 0
    set written [dict create]
    set skip 0
    set in [open $out/estimate_global_$corner.spef]
    set merged [open $out/estimate_merged_$corner.spef w]
    while {[gets $in line] >= 0} {
      if {[string match "*D_NET *" $line]} {
        set name [string map {\\ {}} [lindex [split $line " "] 1]]
        set skip [dict exists $sections $name]
        if {$skip} {
          puts -nonewline $merged [dict get $sections $name]
          dict set written $name 1
          incr replaced
        }
      }
      if {!$skip} {
        puts $merged $line
      }
      if {$line eq "*END"} {
        set skip 0
      }
    }
    close $in
    # Clock nets that the global route does not hold yet, such as those of gates split below, are
    # appended from the placement estimate.
    set appended 0
    dict for {name section} $sections {
      if {![dict exists $written $name]} {
        puts -nonewline $merged $section
        incr appended
      }
    }
    close $merged
    if {[dict size $sections] != [dict size $clock_nets]} {
      error "[expr {[dict size $clock_nets] - [dict size $sections]}] clock nets have no placement estimate at $corner"
    }
    read_spef -corner $corner $out/estimate_merged_$corner.spef
  }
  puts "clock parasitics: [dict size $clock_nets] clock nets on the placement estimate, $appended not yet routed"
}

# GLOBAL ROUTE
# Signals and the clock use M2 to M7, with M1 for pin access only and M8 and M9 for the supply mesh.
# The reserve keeps global demand to what the detailed router can finish, and M2 keeps the most
# because it holds the pin access of the cells.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 $::env(GRT_ADJUST)
set_global_routing_layer_adjustment M2 $::env(GRT_ADJUST_M2)
pin_access
set command [list global_route -allow_congestion -congestion_iterations 30 -verbose \
               -congestion_report_file $out/reports/route_congestion.rpt]
tee -variable route_log $command

# OVERFLOW CHECK
# The router is told to go on through congestion, so that the report is written. Any overflow left in
# its final table stops the stage here.
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_log -> horizontal vertical overflow]} {
  error "no overflow figure in the global route report"
}
puts "global route overflow: $overflow (worst gcell $horizontal horizontal, $vertical vertical)"
if {$overflow > 0} {
  write_db $out/5_1_grt_congested.odb
  error "global route left $overflow overflow; see $out/reports/route_congestion.rpt"
}

# CLOCK PIN SLEW
# Nets from a clock gate to its registers are routed on the signal layers, while the tree stage
# estimates them on M5 and M6, so a wide cluster can leave its far registers over the 60 ps limit at
# TT (run closing-i: 71.6 ps, which its global route had shown). They are judged here on their own
# global routes at SS, which read about 1.27 times the TT slew in closing-i. A gate with a clock pin
# over 66 ps is split in two across the longer side of its cluster, and one over 60 ps goes to the
# next faster Vt. The split gates are placed and routed before the repair below, whose parasitics
# updates crash on cells that the router has not seen.
estimate_parasitics -global_routing
sta::worst_slack_cmd max
set slow_scene [sta::find_scene slow]
set gate_slews [dict create]
foreach pin [all_registers -clock_pins] {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $transition $slow_scene max 0 3])}]
    }
  }
  if {$worst <= 60.0} {
    continue
  }
  set driver [[sta::sta_to_db_net [get_nets -of_objects $pin]] getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set name [[$driver getInst] getName]
  if {![dict exists $gate_slews $name] || [dict get $gate_slews $name] < $worst} {
    dict set gate_slews $name $worst
  }
}

proc gate_master {registers vt} {
  set size [expr {$registers <= 4 ? "ICGx2" : $registers <= 10 ? "ICGx3" : "ICGx5"}]
  return [[ord::get_db] findMaster ${size}_ASAP7_75t_$vt]
}

set block [ord::get_db_block]
set split 0
set swapped 0
global_route -start_incremental
dict for {name slew} $gate_slews {
  set gate [$block findInst $name]
  regexp {_ASAP7_75t_([A-Z]+)$} [[$gate getMaster] getName] -> vt
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  set xs {}
  set ys {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $x $y $iterm]
      lappend xs $x
      lappend ys $y
    }
  }
  if {$slew <= 66.0 || [llength $sinks] < 2} {
    set faster [dict get {R L L SL SL SL} $vt]
    if {$faster ne $vt} {
      $gate swapMaster [[ord::get_db] findMaster [regsub {_[A-Z]+$} [[$gate getMaster] getName] _$faster]]
      incr swapped
    }
    puts [format "clock pin slew: %s %.1f ps at SS, to %s" $name $slew [[$gate getMaster] getName]]
    continue
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  set copy [odb::dbInst_create $block [gate_master [expr {[llength $sorted] - $half}] $vt] ${name}_slew]
  foreach pin {CLK ENA SE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set copy_net [odb::dbNet_create $block [$gated_net getName]_slew]
  $copy_net setSigType CLOCK
  [$copy findITerm GCLK] connect $copy_net
  foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] inst [list $gate $copy] {
    set sum_x 0
    set sum_y 0
    foreach sink $part {
      lassign $sink x y iterm
      incr sum_x $x
      incr sum_y $y
      if {$inst eq $copy} {
        $iterm disconnect
        $iterm connect $copy_net
      }
    }
    $inst setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
    $inst setPlacementStatus PLACED
  }
  $gate swapMaster [gate_master $half $vt]
  incr split
  puts [format "clock pin slew: %s %.1f ps at SS, split into %d and %d registers" $name $slew $half \
          [expr {[llength $sorted] - $half}]]
}
detailed_placement
global_route -end_incremental
puts "clock pin slew: [dict size $gate_slews] gates over 60 ps at SS, $split split, $swapped to a faster Vt"

estimate_with_placed_clock
report_corners "global route"

# REPAIR ON ROUTED PARASITICS
# Hold, slew and setup are repaired again with margins, and the changed nets are routed again. The
# margins are kept because detailed routing still moves timing and the ECO stage can only swap Vt
# flavours. The slew margin is sized from what detailed routing took in Closing run, Trial
# grt-margin, and the setup margin of 35 ps covers the 20 ps setup goal of the release besides.
# Fanout is held to 40, because a wide scan_en net in dense flops takes far more resistance from the
# detailed router than the estimate shows (Closing runs closing-c and closing-d, Why the scan_en net
# broke the limit).
set_max_fanout 40 [current_design]
repair_design -slew_margin 30 -cap_margin 10
# A second pass repairs the nets of the buffers that the first pass inserts, because the first pass
# does not return to them.
repair_design -slew_margin 30 -cap_margin 10
repair_timing -setup -setup_margin 35 -repair_tns 20
# Hold repair may use the kit's delay cells, as at the tree stage.
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 13 -max_buffer_percent 10
set_dont_use $delay_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/route_congestion_repair.rpt
check_placement -verbose
estimate_with_placed_clock
report_corners "global route repaired"

# FURTHER REPAIR ROUNDS
# Up to two more rounds repair on the new parasitics with smaller margins, which move fewer cells,
# because legalizing and routing the repair cells moves timing again. A round runs while setup is
# under 20 ps or hold under 10 ps at either corner. Detailed routing took 10 ps of hold at FF in run
# closing-i and 16 ps in closing-j, where the routed clock left the placement estimate by up to 21 ps
# at single registers, but a hold margin of 18 ps put 6,468 endpoints under repair (closing-k).
proc timing_met {} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    if {[sta::time_sta_ui [sta::worst_slack_scene $scene max]] < 20.0 || [sta::time_sta_ui [sta::worst_slack_scene $scene min]] < 10.0} {
      return 0
    }
  }
  return 1
}
for {set round 2} {$round <= 3 && ![timing_met]} {incr round} {
  repair_design -slew_margin 30 -cap_margin 10
  repair_timing -setup -setup_margin 25 -repair_tns 20
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin 13 -max_buffer_percent 5
  set_dont_use $delay_cells
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  check_placement -verbose
  estimate_with_placed_clock
  report_corners "global route repair round $round"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "global route repaired: [sta::max_slew_violation_count] pins over the slew limit"

write_db $out/5_1_grt.odb
set fields {fanout capacitance slew}
report_checks -path_delay max -group_path_count 20 -corner slow -fields $fields -digits 1 > $out/reports/grt_setup.rpt
report_checks -path_delay min -group_path_count 20 -corner fast -digits 1 > $out/reports/grt_hold.rpt

