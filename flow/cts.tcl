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
# The tree's upper nets are routed on M5 to M7 and estimated on M5 and M6, where they run. Nets that
# drive registers keep the signal layers, since they are short and reach M1 pins.
set_routing_layers -signal M2-M7 -clock M5-M7
set_wire_rc -clock -layers {M5 M6}

# SCAN NETS
# scan_en now reaches every flop, and the chain ends run to the south pins.
estimate_parasitics -placement
repair_design
detailed_placement

# MACRO CLOCK PINS
# The SRAM clock pins leave the net while the tree is built, so that the builder does not give them a
# separate macro tree, clocked well ahead of the registers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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

# PASS-THROUGH REGISTERS OFF THE NET
# The two pass-through stages are taken off the net and get separate branches below, because they
# stand in strips along the west and east edges, far from the branch points of the tree.
set strip_pins [dict create west {} east {}]
foreach iterm [$clock_net getITerms] {
  set name [[$iterm getInst] getName]
  if {[string match u_pass_through.stage1_q* $name]} {
    dict lappend strip_pins west $iterm
  } elseif {[string match u_pass_through.pt_out* $name]} {
    dict lappend strip_pins east $iterm
  }
}
dict for {side iterms} $strip_pins {
  if {![llength $iterms]} {
    error "no pass-through register on the clock net for the $side strip"
  }
  foreach iterm $iterms {
    $iterm disconnect
  }
  puts "took [llength $iterms] $side pass-through registers off the clock net"
}

# FREE REGISTERS
# Registers that stay on the port net without a clock gate form a separate subtree below.
set free_registers [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[regexp {^(S?DFF|SDF)} [[$inst getMaster] getName]]} {
    dict set free_registers [string map {\\ {}} [$inst getName]] $inst
  }
}
puts "[dict size $free_registers] registers without a clock gate stay on the clock net"

# CLOCK TREE
# Only the clock port net gets a tree. The split clock gates drive their registers directly, and the
# builder balances the gate clock pins against the free registers. Sink clusters are limited to
# 35 um, because the scattered free registers otherwise form a leaf too slow for hold repair at the
# port registers (Pampero-LDC plan, Clock tree).
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_max_diameter 35 -dont_use_dummy_load -repair_clock_nets -clk_nets clk

# MACROS ON THE REGISTER TREE
# Each SRAM gets a clock buffer fed from above the nearest leaf of the core tree that drives clock
# gates. Leaves of the free registers are not used, because their upper nets start at the block
# centre. A bank takes the net two levels above the leaf, so that it reads out early for the R stage.
# A line buffer takes the net one level above, because its read enable comes from the AXI4 ready
# inputs. The buffer is placed just outside the macro row at the end of the pin channel, because
# inside the channel it would sit on short rails that the supply straps do not cross.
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
    } elseif {[string match ICG* $master] && [lsearch -exact $leaf_buffers [[$net getFirstOutput] getInst]] < 0} {
      set source [$net getFirstOutput]
      if {$source ne "NULL" && [string match BUF* [[[$source getInst] getMaster] getName]]} {
        lappend leaf_buffers [$source getInst]
      }
    }
  }
}
if {![llength $leaf_buffers]} {
  error "no leaf buffer of the clock tree drives a clock gate"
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
    error "no clock gate leaf below a tree buffer for [$macro getName]"
  }
  set branch $best
  if {[[$macro getMaster] getName] eq "fakeregfile_128x64" && [driving_buffer $branch] ne ""} {
    set branch [driving_buffer $branch]
  }
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$count]
  set net [odb::dbNet_create $block clknet_macro_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$branch findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  set macro_box [$macro getBBox]
  if {$pin_y > ([$macro_box yMin] + [$macro_box yMax]) / 2} {
    set y [expr {[$macro_box yMax] + 2 * $dbu}]
  } else {
    set y [expr {[$macro_box yMin] - 3 * $dbu}]
  }
  $buffer setLocation $pin_x $y
  $buffer setPlacementStatus PLACED
  foreach iterm $iterms {
    $iterm connect $net
  }
  incr count
}
puts "joined $count macros to the register tree"
detailed_placement

# PASS-THROUGH BRANCHES
# Each strip gets a small balanced tree: leaf buffers for 16 registers in order of height, then
# buffers for 4 leaves, 3 of those and 2, so the strip root is placed at the middle of the strip. A
# trunk of buffers about 30 um apart joins it to the clock port net beside the root buffer of the
# tree, first along the north band and then down the strip. Its length is then matched to the mean
# register arrival at the slow corner by adding buffers at its start.
set branch_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set trunk_step 30.0

proc new_buffer {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc pin_location {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list $x $y]
}

proc strip_level {side level iterms size} {
  global branch_master
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [pin_location $iterm] 1] $iterm]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set groups [expr {max(1, round(double([llength $sorted]) / $size))}]
  set inputs {}
  for {set group 0} {$group < $groups} {incr group} {
    set first [expr {$group * [llength $sorted] / $groups}]
    set last [expr {($group + 1) * [llength $sorted] / $groups - 1}]
    set members [lrange $sorted $first $last]
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [pin_location $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set buffer [new_buffer $branch_master clkbuf_strip_${side}_${level}_$group \
                  [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    foreach iterm $members {
      $iterm connect [[$buffer findITerm Y] getNet]
    }
    lappend inputs [$buffer findITerm A]
  }
  return $inputs
}

# The trunks start at the clock port net, beside the root buffer of the tree.
set root_buffer ""
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set root_buffer [$iterm getInst]
  }
}
if {$root_buffer eq ""} {
  error "the clock port drives no tree buffer"
}
set tap_net $clock_net
lassign [$root_buffer getLocation] root_x root_y

set trunk_inputs [dict create]
dict for {side iterms} $strip_pins {
  set level 0
  foreach size {16 4 3 2} {
    set iterms [strip_level $side $level $iterms $size]
    incr level
  }
  while {[llength $iterms] > 1} {
    set iterms [strip_level $side $level $iterms [llength $iterms]]
    incr level
  }
  set strip_input [lindex $iterms 0]
  lassign [pin_location $strip_input] strip_x strip_y

  # Trunk from the strip root back to the tap, one buffer every trunk_step
  set corner_length [expr {abs($root_y - $strip_y)}]
  set total [expr {abs($root_x - $strip_x) + $corner_length}]
  set stages [expr {max(1, int(floor(double($total) / $dbu / $trunk_step)))}]
  set next $strip_input
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$total * double($stage) / ($stages + 1)}]
    if {$along <= $corner_length} {
      set x $strip_x
      set y [expr {$strip_y + ($root_y > $strip_y ? $along : -$along)}]
    } else {
      set x [expr {$strip_x + ($root_x > $strip_x ? 1 : -1) * ($along - $corner_length)}]
      set y $root_y
    }
    set buffer [new_buffer $branch_master clkbuf_trunk_${side}_$stage $x $y]
    $next connect [[$buffer findITerm Y] getNet]
    set next [$buffer findITerm A]
  }
  $next connect $tap_net
  dict set trunk_inputs $side $next
  puts "$side strip: [llength [dict get $strip_pins $side]] registers, $level levels, trunk of $stages buffers"
}

# CORE SUBTREES
# Up to four times, the largest subtree of 100 registers or more whose mean arrival is over 25 ps
# after the mean of all registers is fed from the net above its parent. The largest one over 25 ps
# before the mean gets a BUFx4f at its head.
proc subtree_arrivals {} {
  global clock_net
  estimate_parasitics -placement
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set all {}
  set below [dict create]
  dict for {pin corners} $latencies {
    set time [expr {[dict get $corners slow] * 1e12}]
    lappend all $time
    set name [get_full_name [$pin instance]]
    if {[string match u_pass_through.* $name]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set net [[$inst findITerm CLK] getNet]
    set depth 0
    while {$net ne "NULL" && [$net getName] ne [$clock_net getName]} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set up [$driver getInst]
      if {[string match BUF* [[$up getMaster] getName]]} {
        dict lappend below [$up getName] $time
      }
      set net [[$up findITerm [expr {[string match ICG* [[$up getMaster] getName]] ? "CLK" : "A"}]] getNet]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  return [list $mean $below]
}

proc balance_subtrees {} {
  global clock_net delay_master
  set added 0
  for {set pass 0} {$pass < 4} {incr pass} {
    lassign [subtree_arrivals] mean below
    set late ""
    set early ""
    set late_count 0
    set early_count 0
    dict for {name times} $below {
      set count [llength $times]
      set offset [expr {[tcl::mathop::+ {*}$times] / $count - $mean}]
      if {$count >= 100 && $offset > 25.0 && $count > $late_count} {
        set late $name
        set late_count $count
        set late_offset $offset
      }
      if {$count >= 100 && $offset < -25.0 && $count > $early_count} {
        set early $name
        set early_count $count
        set early_offset $offset
      }
    }
    if {$late eq "" && $early eq ""} {
      puts "core subtrees: none of 100 registers or more lies 25 ps from the mean"
      return
    }
    if {$late ne ""} {
      set head [[ord::get_db_block] findInst $late]
      set parent [[[$head findITerm A] getNet] getFirstOutput]
      if {$parent ne "NULL" && [string match BUF* [[[$parent getInst] getMaster] getName]]} {
        set parent [$parent getInst]
        set upper [[$parent findITerm A] getNet]
        puts [format "core subtree below %s: %d registers %+.1f ps late, fed from the net above %s" \
                $late $late_count $late_offset [$parent getName]]
        set input [$head findITerm A]
        set parent_net [$input getNet]
        $input disconnect
        $input connect $upper
        set loads 0
        foreach iterm [$parent_net getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
        if {!$loads} {
          odb::dbInst_destroy $parent
          odb::dbNet_destroy $parent_net
        }
      }
    }
    if {$early ne ""} {
      set head [[ord::get_db_block] findInst $early]
      set input [$head findITerm A]
      lassign [$head getLocation] x y
      set buffer [new_buffer $delay_master clkbuf_subtree_delay$added $x $y]
      incr added
      puts [format "core subtree below %s: %d registers %+.1f ps early, behind %s" \
              $early $early_count $early_offset [$buffer getName]]
      set upper [$input getNet]
      $input disconnect
      $input connect [[$buffer findITerm Y] getNet]
      [$buffer findITerm A] connect $upper
    }
  }
}

sta::network_changed
# With this flag set, at_mean_arrival refers the port delays to the register nearest the mean clock
# arrival.
set ::clock_tree_built 1
read_sdc constraints/pampero_ldc.flow.sdc
balance_subtrees

# BRANCH MATCHING
# The builder balances the clock gates' pins against the free registers coarsely, so the free
# registers' subtree, the head of which hangs on the port's net, is matched too. A branch whose mean
# arrival lies more than 12 ps before the mean of all registers gets one more delay buffer at its
# head. A branch more than 12 ps late loses the head buffer if that only drives the next buffer.
proc branch_head {inst} {
  global clock_net
  set head ""
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [$net getName] ne [$clock_net getName]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set head [$driver getInst]
    set net [[$head findITerm A] getNet]
  }
  return $head
}

set branch_inputs $trunk_inputs
set free_head [branch_head [lindex [dict values $free_registers] 0]]
set gate_head ""
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gate_head [branch_head $inst]
    break
  }
}
if {$free_head ne "" && $free_head ne $gate_head} {
  dict set branch_inputs free [$free_head findITerm A]
  puts "free registers hang on [$free_head getName]"
} else {
  puts "free registers share the clock gates' subtree and are not matched apart"
}

proc branch_offsets {} {
  global free_registers branch_inputs
  estimate_parasitics -placement
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set all {}
  set branches [dict create]
  dict for {pin corners} $latencies {
    set time [dict get $corners slow]
    lappend all $time
    set name [get_full_name [$pin instance]]
    if {[string match u_pass_through.stage1_q* $name]} {
      dict lappend branches west $time
    } elseif {[string match u_pass_through.pt_out* $name]} {
      dict lappend branches east $time
    } elseif {[dict exists $free_registers $name] && [dict exists $branch_inputs free]} {
      dict lappend branches free $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set offsets [dict create]
  dict for {branch times} $branches {
    dict set offsets $branch [expr {([tcl::mathop::+ {*}$times] / [llength $times] - $mean) * 1e12}]
  }
  return $offsets
}

sta::network_changed
set ::clock_tree_built 1
read_sdc constraints/pampero_ldc.flow.sdc
set delay_count 0
for {set pass 0} {$pass < 10} {incr pass} {
  set offsets [branch_offsets]
  set line "branch offsets from the mean arrival:"
  dict for {branch offset} $offsets {
    append line [format " %s %+.1f ps" $branch $offset]
  }
  puts $line
  set changed 0
  dict for {branch offset} $offsets {
    set input [dict get $branch_inputs $branch]
    set head [$input getInst]
    if {$offset < -12.0} {
      set buffer [new_buffer $delay_master clkbuf_${branch}_delay$delay_count $root_x $root_y]
      incr delay_count
      $input disconnect
      $input connect [[$buffer findITerm Y] getNet]
      [$buffer findITerm A] connect $clock_net
      dict set branch_inputs $branch [$buffer findITerm A]
      set changed 1
    } elseif {$offset > 12.0} {
      set output_net [[$head findITerm Y] getNet]
      set loads {}
      foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        puts "$branch branch is late and its head [$head getName] is not a lone delay buffer"
        continue
      }
      set next [lindex $loads 0]
      $next disconnect
      odb::dbInst_destroy $head
      odb::dbNet_destroy $output_net
      $next connect $clock_net
      dict set branch_inputs $branch $next
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
}
detailed_placement

# LEAF MATCHING
# The builder balances the clock pins of the gates, not the registers behind them, and a gate's own
# delay runs from about 20 ps with one register to 50 ps with sixteen. Each leaf, a clock gate or a
# tree buffer that drives registers, is matched here by the mean arrival of its registers at SS. A
# late leaf is taken to a faster Vt, then one drive size up. An early leaf first gives back such a
# change, then gets a delay buffer in front of its clock pin, and that buffer steps through slower
# flavours while the leaf stays early. Each step moves a leaf by about 4 to 12 ps.
set leaf_window 6.0
set leaf_rounds 6
set delay_steps {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R}
set faster_vt {_R _L _L _SL}
set gate_sizes {ICGx2 ICGx3 ICGx4 ICGx5}
set buffer_sizes {BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f}

proc leaf_offsets {} {
  global clock_net
  estimate_parasitics -placement
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set all {}
  set leaves [dict create]
  dict for {pin corners} $latencies {
    set time [expr {[dict get $corners slow] * 1e12}]
    lappend all $time
    set name [get_full_name [$pin instance]]
    if {[string match u_pass_through.* $name]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      dict lappend leaves [[$driver getInst] getName] $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set offsets [dict create]
  dict for {leaf times} $leaves {
    dict set offsets $leaf [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
  }
  return [list $mean [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] $offsets]
}

proc clock_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

proc step_master {inst direction} {
  global faster_vt gate_sizes buffer_sizes
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t(_[A-Z]+)$} $name -> base vt]} {
    return ""
  }
  set sizes [expr {[string match ICG* $base] ? $gate_sizes : $buffer_sizes}]
  if {$direction > 0} {
    set index [lsearch -exact {_R _L _SL} $vt]
    if {$index >= 0 && $index < 2} {
      return ${base}_ASAP7_75t[lindex {_R _L _SL} [expr {$index + 1}]]
    }
    set size [lsearch -exact $sizes $base]
    if {$size >= 0 && $size < [llength $sizes] - 1} {
      return [lindex $sizes [expr {$size + 1}]]_ASAP7_75t$vt
    }
    return ""
  }
  set index [lsearch -exact {_R _L _SL} $vt]
  if {$index > 0} {
    return ${base}_ASAP7_75t[lindex {_R _L _SL} [expr {$index - 1}]]
  }
  return ""
}

sta::network_changed
set ::clock_tree_built 1
read_sdc constraints/pampero_ldc.flow.sdc
set leaf_delays [dict create]
set leaf_delay_count 0
for {set round 0} {$round <= $leaf_rounds} {incr round} {
  lassign [leaf_offsets] mean spread offsets
  set early 0
  set late 0
  dict for {leaf offset} $offsets {
    if {$offset < -$leaf_window} {
      incr early
    } elseif {$offset > $leaf_window} {
      incr late
    }
  }
  puts [format "leaf matching round %d: mean %.1f ps, spread %.1f ps, %d leaves, %d early, %d late, %d delay buffers" \
          $round $mean $spread [dict size $offsets] $early $late [dict size $leaf_delays]]
  if {$round == $leaf_rounds || ($early == 0 && $late == 0)} {
    break
  }
  dict for {leaf offset} $offsets {
    set inst [$block findInst $leaf]
    if {$offset > $leaf_window} {
      if {[dict exists $leaf_delays $leaf]} {
        set delay [dict get $leaf_delays $leaf]
        set step [lsearch -exact $delay_steps [[$delay getMaster] getName]]
        if {$step > 0} {
          $delay swapMaster [[ord::get_db] findMaster [lindex $delay_steps [expr {$step - 1}]]]
        } else {
          set input [clock_input $inst]
          set upper [[$delay findITerm A] getNet]
          set middle [$input getNet]
          $input disconnect
          $input connect $upper
          odb::dbInst_destroy $delay
          odb::dbNet_destroy $middle
          dict unset leaf_delays $leaf
        }
        continue
      }
      set master [step_master $inst 1]
      if {$master ne ""} {
        $inst swapMaster [[ord::get_db] findMaster $master]
      }
    } elseif {$offset < -$leaf_window} {
      set master [step_master $inst -1]
      if {$master ne "" && ![dict exists $leaf_delays $leaf]} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        continue
      }
      if {[dict exists $leaf_delays $leaf]} {
        set delay [dict get $leaf_delays $leaf]
        set step [lsearch -exact $delay_steps [[$delay getMaster] getName]]
        if {$step < [llength $delay_steps] - 1} {
          $delay swapMaster [[ord::get_db] findMaster [lindex $delay_steps [expr {$step + 1}]]]
        }
        continue
      }
      set input [clock_input $inst]
      lassign [$inst getLocation] x y
      set delay [new_buffer [[ord::get_db] findMaster [lindex $delay_steps 0]] clkbuf_leaf_delay$leaf_delay_count $x $y]
      incr leaf_delay_count
      set upper [$input getNet]
      $input disconnect
      $input connect [[$delay findITerm Y] getNet]
      [$delay findITerm A] connect $upper
      dict set leaf_delays $leaf $delay
    }
  }
}
detailed_placement

# CONSTRAINTS ON THE BUILT TREE
# Port budgets now count from the mean register arrival. The timer graph is rebuilt before the SDC is
# read again, because the tree builder rewires the clock port without notifying the timer, and
# set_load on the ports then crashes.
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
# Setup first, then hold with 5 ps of margin at both corners. Hold repair may use the kit's delay
# cells (HB1xp67 to HB4xp67), which the dont-use list bars elsewhere as weak drivers, because one
# gives the delay of two or three of the smallest buffers.
repair_timing -setup -repair_tns 20 -verbose
report_corners "setup repaired"
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5 -max_buffer_percent 30 -verbose
set_dont_use $delay_cells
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
