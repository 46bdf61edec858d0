set out $::env(FLOW_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(NUM_THREADS)
file mkdir $out/reports

read_db $out/3_scan.odb

# CORNERS
# Both corners are loaded for repair. The SRAMs have a typical view only, which serves both.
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
tee -variable sdc_log -quiet {read_sdc constraints/pampero_ldc.flow.sdc}
puts $sdc_log
if {[regexp {WARNING STA-} $sdc_log]} {
  error "the flow SDC has warnings"
}
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
# The platform's clock wire (51 ohm/um) is far above M5's 19, where the trunks run.
set_wire_rc -clock -layer M5

# SCAN NETS
# scan_en now reaches every flop, and the chain ends run to the south pins.
estimate_parasitics -placement
repair_design
detailed_placement

# MACRO CLOCK PINS
# The SRAM clock pins leave the net while the tree is built, so that the builder does not give them a
# macro tree of their own, clocked well ahead of the registers.
set block [ord::get_db_block]
set clock_net [$block findNet clk]
set macro_clocks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    dict lappend macro_clocks [$iterm getInst] $iterm
  }
}
dict for {macro iterms} $macro_clocks {
  foreach iterm $iterms {
    $iterm disconnect
  }
}
puts "took [llength [dict keys $macro_clocks]] macros off the clock net"

# CLOCK TREE
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable -dont_use_dummy_load -repair_clock_nets

# MACROS ON THE REGISTER TREE
# Each SRAM is clocked ahead of the registers around it. Its clock pins get a buffer of their own,
# driven from a net above the nearest register leaf and placed beside the tree buffer on that net, so
# the nets of the tree keep their length. A bank takes the net three levels above the leaf, so it reads
# out early for the R stage and its 50 ps of hold at the inputs is mostly covered by the registers'
# later clock. A line buffer takes the net two levels above, because its read enable comes from the
# AXI4 ready inputs and needs the later clock.
set leaf_buffers {}
set pending [list $clock_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    } elseif {[string match SDFH* $master] && [lsearch -exact $leaf_buffers [[$net getFirstOutput] getInst]] < 0} {
      set source [$net getFirstOutput]
      if {$source ne "NULL"} {
        lappend leaf_buffers [$source getInst]
      }
    }
  }
}
if {![llength $leaf_buffers]} {
  error "no leaf buffer of the clock tree drives a register"
}

proc driving_buffer {inst} {
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  return [$driver getInst]
}

set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set count 0
dict for {macro iterms} $macro_clocks {
  set pin_box [[lindex $iterms 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaf_buffers {
    if {[driving_buffer $leaf] eq ""} {
      continue
    }
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf below a tree buffer for [$macro getName]"
  }
  set branch [driving_buffer $best]
  if {[[$macro getMaster] getName] eq "fakeregfile_128x64" && [driving_buffer $branch] ne ""} {
    set branch [driving_buffer $branch]
  }
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$count]
  set net [odb::dbNet_create $block clknet_macro_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$branch findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  lassign [$branch getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach iterm $iterms {
    $iterm connect $net
  }
  incr count
}
puts "joined $count macros to the register tree"
detailed_placement

# CONSTRAINTS ON THE BUILT TREE
# Port budgets now count from the mean register arrival. The tree builder rewires the clock port behind
# the timer's back, and set_load on the ports then crashes, so the timer rebuilds its graph first.
sta::network_changed
set ::clock_tree_built 1
tee -variable sdc_log -quiet {read_sdc constraints/pampero_ldc.flow.sdc}
puts $sdc_log
if {[regexp {WARNING STA-} $sdc_log]} {
  error "the flow SDC has warnings on the built tree"
}
estimate_parasitics -placement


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
report_corners "tree built"
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
puts [format "mean register clock arrival: slow %.1f ps, fast %.1f ps" \
        [mean_clock_arrival core_clk slow] [mean_clock_arrival core_clk fast]]

# TIMING REPAIR
# Setup first, then hold with 5 ps of margin at both corners.
repair_timing -setup -repair_tns 20 -verbose
report_corners "setup repaired"
repair_timing -hold -hold_margin 5 -max_buffer_percent 30 -verbose
report_corners "hold repaired"

# SRAM INPUT HOLD BUFFERS
# The resizer puts them beside the SRAM pins, inside the pin channels. They move to the end of the
# channel that faces their source, beside the A registers, and leave the channel to the wires.
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach macro [dict keys $macro_clocks] {
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    set chain {}
    while {[set driver [$net getFirstOutput]] ne "NULL" && [string match hold* [[$driver getInst] getName]]} {
      lappend chain [$driver getInst]
      set net [[[$driver getInst] findITerm A] getNet]
    }
    set source [$net getFirstOutput]
    if {![llength $chain] || $source eq "NULL"} {
      continue
    }
    set source_box [[$source getInst] getBBox]
    set source_y [expr {([$source_box yMin] + [$source_box yMax]) / 2}]
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {$source_y > ([$box yMin] + [$box yMax]) / 2} {
      set y [expr {[$box yMax] + $dbu}]
    } else {
      set y [expr {[$box yMin] - 2 * $dbu}]
    }
    foreach inst $chain {
      $inst setLocation $x $y
      incr moved
    }
  }
}
puts "moved $moved SRAM input hold buffers to the channel ends"

# SLEW AFTER REPAIR
# The scan_en tree was repaired before the clock tree, and the hold buffers since then load it again.
repair_design

detailed_placement
check_placement -verbose
global_connect

write_db $out/4_cts.odb

# REPORTS
estimate_parasitics -placement
report_corners "placed"
report_checks -path_delay max -group_path_count 20 -corner slow -fields {fanout capacitance slew} -digits 1 \
  > $out/reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -corner fast -digits 1 > $out/reports/cts_hold.rpt
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

set cells 0
set by_kind [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} {
    continue
  }
  incr cells
  regexp {^([A-Za-z]+)} $master -> kind
  dict incr by_kind $kind
}
puts "cells $cells"
dict for {kind count} [lsort -stride 2 -index 1 -integer -decreasing $by_kind] {
  puts [format "  %-8s %6d" $kind $count]
}
