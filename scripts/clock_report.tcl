set out $::env(FLOW_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "6_final.odb"}]
set parasitics [expr {[info exists ::env(CLOCK_PARASITICS)] ? $::env(CLOCK_PARASITICS) : "extract"}]
set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]

read_db $out/$database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
set ::clock_tree_built 1
read_sdc constraints/pampero_ldc.func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# PARASITICS
switch $parasitics {
  extract {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/clock_report.spef
    foreach corner {slow fast} {
      read_spef -corner $corner $out/clock_report.spef
    }
  }
  global {
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
  placement {
    estimate_parasitics -placement
  }
  default {
    error "CLOCK_PARASITICS must be extract, global or placement, not $parasitics"
  }
}

# REGISTER ARRIVALS
# The latency of each register's active edge, as the port budgets count it, in ps.
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict exists $latencies core_clk]} {
  error "no register arrival for core_clk; the clock is not propagated"
}
set arrival [dict create]
dict for {pin corners} [dict get $latencies core_clk] {
  set inst [get_full_name [$pin instance]]
  dict for {corner time} $corners {
    dict set arrival $corner $inst [sta::time_sta_ui $time]
  }
}

# GROUPS
# Port registers are those that a port reaches, or that reach a port, through logic alone.
proc is_register {inst} {
  return [regexp {^(S?DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]
}
set port_registers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match scan_* $name] || $name eq "clk" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set seen [dict create]
  set pending [list [$bterm getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    dict set seen [$net getName] 1
    if {[$bterm getIoType] eq "INPUT"} {
      set neighbours {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend neighbours $iterm
        }
      }
    } else {
      set neighbours [list [$net getFirstOutput]]
    }
    foreach iterm $neighbours {
      if {$iterm eq "NULL"} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        lappend port_registers [string map {\\ {}} [$inst getName]]
        continue
      }
      if {[string match ICG* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
        continue
      }
      foreach other [$inst getITerms] {
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        if {[$other getNet] ne "NULL" && (($forward && [$other isOutputSignal]) || (!$forward && [$other isInputSignal]))} {
          lappend pending [$other getNet]
        }
      }
    }
  }
}
set port_registers [lsort -unique $port_registers]

set gate_of [dict create]
set gates [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set members {}
  set pending [list $net]
  while {[llength $pending]} {
    set next [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$next getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isClocked]} {
        continue
      }
      set member [$iterm getInst]
      if {[is_register $member]} {
        lappend members $member
        dict set gate_of [string map {\\ {}} [$member getName]] [$inst getName]
      } elseif {[regexp {^(BUF|INV|CKINV)} [[$member getMaster] getName]]} {
        foreach output [$member getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  dict set gates [$inst getName] [list $inst $members]
}

proc group_of {name} {
  global port_registers gate_of
  if {[string match u_pass_through.stage1_q* $name]} {
    return "pass-through stage 1"
  }
  if {[string match u_pass_through.pt_out* $name]} {
    return "pass-through stage 2"
  }
  if {[lsearch -sorted -exact $port_registers $name] >= 0} {
    return "other port registers"
  }
  if {[dict exists $gate_of $name]} {
    return "gated core registers"
  }
  return "ungated core registers"
}

proc summary {values} {
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  return [list $count [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

foreach corner {slow fast} {
  set times [dict get $arrival $corner]
  lassign [summary [dict values $times]] count low mean high
  puts [format "clock %s: %d registers, arrival %.1f to %.1f ps, mean %.1f ps, global skew %.1f ps" \
          $corner $count $low $high $mean [expr {$high - $low}]]
  set by_group [dict create]
  dict for {name time} $times {
    dict lappend by_group [group_of $name] $time
  }
  foreach group [lsort [dict keys $by_group]] {
    lassign [summary [dict get $by_group $group]] count low group_mean high
    puts [format "  %-24s %6d  %7.1f %7.1f %7.1f ps  from mean %+6.1f %+6.1f ps" $group $count $low $group_mean $high \
            [expr {$low - $mean}] [expr {$high - $mean}]]
  }
}

# SRAM CLOCKS
foreach corner {slow fast} {
  set times {}
  foreach cell [get_cells -hierarchical *u_macro] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} {
        continue
      }
      set edges [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {[dict exists $edges core_clk $corner]} {
        lappend times [sta::time_sta_ui [dict get $edges core_clk $corner]]
      }
    }
  }
  if {![llength $times]} {
    error "no SRAM clock pin has an arrival"
  }
  set mean [lindex [summary [dict values [dict get $arrival $corner]]] 2]
  lassign [summary $times] count low sram_mean high
  puts [format "  %-24s %6d  %7.1f %7.1f %7.1f ps  from mean %+6.1f %+6.1f ps (%s)" "SRAM clock pins" $count $low \
          $sram_mean $high [expr {$low - $mean}] [expr {$high - $mean}] $corner]
}

# ARRIVAL TABLE
# One line a register, for maps of the tree.
if {[info exists ::env(CLOCK_TABLE)]} {
  set table [open $::env(CLOCK_TABLE) w]
  puts $table "register,group,x,y,slow,fast"
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $arrival slow $name]} {
      continue
    }
    lassign [$inst getLocation] x y
    puts $table [format "%s,%s,%.2f,%.2f,%.1f,%.1f" $name [group_of $name] [expr {double($x) / $dbu}] \
                   [expr {double($y) / $dbu}] [dict get $arrival slow $name] [dict get $arrival fast $name]]
  }
  close $table
}

# CLOCK GATES
# The lead of a gate is how much earlier its clock pin sees the edge than its registers do. The
# enable path loses that time.
set leads {}
set distances {}
set sizes {}
dict for {name entry} $gates {
  lassign $entry inst members
  if {![llength $members]} {
    continue
  }
  lappend sizes [llength $members]
  lassign [$inst getLocation] gate_x gate_y
  set pin [get_pins $name/CLK]
  set gate_time [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set member_times {}
  foreach member $members {
    lassign [$member getLocation] x y
    lappend distances [expr {double(abs($x - $gate_x) + abs($y - $gate_y)) / $dbu}]
    if {[dict exists $arrival slow [string map {\\ {}} [$member getName]]]} {
      lappend member_times [dict get $arrival slow [string map {\\ {}} [$member getName]]]
    }
  }
  if {[dict exists $gate_time core_clk slow] && [llength $member_times]} {
    set gate_slow [sta::time_sta_ui [dict get $gate_time core_clk slow]]
    lappend leads [expr {[lindex [summary $member_times] 2] - $gate_slow}]
  }
}
if {[llength $sizes]} {
  lassign [summary $sizes] count low mean high
  puts [format "clock gates: %d, %.0f to %d registers each (mean %.1f)" $count $low $high $mean]
  lassign [summary $distances] count low mean high
  puts [format "  gate to register distance: mean %.1f um, largest %.1f um" $mean $high]
  if {![llength $leads]} {
    error "no clock gate arrival could be read"
  }
  lassign [summary $leads] count low mean high
  puts [format "  gate lead at slow: %.1f to %.1f ps, mean %.1f ps" $low $high $mean]
}
