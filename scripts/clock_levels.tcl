set out $::env(FLOW_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set database $::env(CLOCK_DB)
set parasitics $::env(CLOCK_PARASITICS)
set table_file $::env(CLOCK_TABLE)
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
if {[info exists ::env(CLOCK_WIRE_LAYERS)]} {
  set_wire_rc -clock -layers $::env(CLOCK_WIRE_LAYERS)
} else {
  set_wire_rc -clock -layer M5
}

# PARASITICS
# placement and global are the flow's estimates; any other value names a SPEF read at both corners.
switch $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global {
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
  default {
    if {![file exists $parasitics]} {
      error "no SPEF $parasitics"
    }
    foreach corner {slow fast} {
      read_spef -corner $corner $parasitics
    }
  }
}
sta::worst_slack_cmd max

# TREE WALK
# Every clock pin from the port down, with its level: the number of buffers and gates above it.
proc pin_arrival {iterm} {
  set pin [sta::find_pin [$iterm getName]]
  if {$pin eq "NULL" || $pin eq ""} {
    return {}
  }
  set vertex [lindex [$pin vertices] 0]
  return [::clock_arrival::at_vertex $vertex rise]
}

set table [open $table_file w]
puts $table "pin,level,master,x_um,y_um,slow_ps,fast_ps,net,fanout,output"
set pending [list [list [$block findNet clk] 0]]
set rows 0
while {[llength $pending]} {
  lassign [lindex $pending 0] net level
  set pending [lrange $pending 1 end]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set arrival [pin_arrival $iterm]
    if {![dict exists $arrival core_clk]} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set times [dict get $arrival core_clk]
    set output_net ""
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set output_net [[$output getNet] getName]
      }
    }
    puts $table [format "%s,%d,%s,%.2f,%.2f,%.1f,%.1f,%s,%d,%s" [$iterm getName] $level $master $x $y \
                   [expr {[dict get $times slow] * 1e12}] [expr {[dict get $times fast] * 1e12}] [$net getName] \
                   [llength $loads] $output_net]
    incr rows
    if {[regexp {^(BUF|INV|ICG|CKINV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$level + 1}]]
        }
      }
    }
  }
}
close $table
puts "clock pins: $rows"
if {$rows < 1000} {
  error "only $rows clock pins reached from the clk port"
}

# WORST PATHS
# Launch and capture clock pins of the worst setup paths at SS and hold paths at FF.
if {[info exists ::env(CLOCK_PATHS)]} {
  set paths [open $::env(CLOCK_PATHS) w]
  puts $paths "check,corner,slack_ps,launch,capture"
  foreach check {max min} corner {slow fast} {
    foreach path_end [find_timing_paths -path_delay $check -corner $corner -group_path_count 20 -sort_by_slack] {
      set start [get_full_name [get_property $path_end startpoint]]
      set end [get_full_name [get_property $path_end endpoint]]
      set slack [expr {[get_property $path_end slack]}]
      puts $paths [format "%s,%s,%.1f,%s,%s" [expr {$check eq "max" ? "setup" : "hold"}] $corner $slack $start $end]
    }
  }
  close $paths
}
