# CLOCK GATE SPLIT
# Synthesis gives one gate to each enable, and some drive 180 registers across the bands. Each gate
# is copied for every placed cluster of at most 16 registers and 40 um of half perimeter, and a copy
# placed at the cluster centre drives it directly.
set gate_cluster 16
set gate_span 40.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Copies are sized by their load, so that a gate's delay varies less with its cluster's size.
proc gate_master {registers} {
  if {$registers <= 4} {
    return [[ord::get_db] findMaster ICGx2_ASAP7_75t_R]
  } elseif {$registers <= 10} {
    return [[ord::get_db] findMaster ICGx3_ASAP7_75t_R]
  }
  return [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]
}

proc cluster_parts {iterms} {
  global gate_cluster gate_span dbu
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= $gate_cluster && ($width + $height) <= $gate_span * $dbu} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [cluster_parts [lrange $sorted 0 [expr {$half - 1}]]] [cluster_parts [lrange $sorted $half end]]]
}

set gates_before 0
set gates_after 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  incr gates_before
  if {![llength $sinks]} {
    continue
  }
  set part_index 0
  foreach part [cluster_parts $sinks] {
    if {$part_index == 0} {
      set copy $gate
      $copy swapMaster [gate_master [llength $part]]
    } else {
      set copy [odb::dbInst_create $block [gate_master [llength $part]] [$gate getName]_part$part_index]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$gated_net getName]_part$part_index]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach iterm $part {
        $iterm disconnect
        $iterm connect $net
      }
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $part {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
    $copy setPlacementStatus PLACED
    incr part_index
    incr gates_after
  }
}
puts "clock gates: $gates_before split into $gates_after"
