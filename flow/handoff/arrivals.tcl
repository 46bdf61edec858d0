# CLOCK ARRIVAL AT THE REGISTERS
# Rising edge at every clocked flop, early and late, derates included. The SRAMs are left out, as for
# the port budgets. A flop that a mode's SDC leaves unclocked drops out of the mean, as it does in the
# project's SDC.
proc arrivals {path} {
  set early {}
  set late {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set min [get_property $pin arrival_min_rise]
    set max [get_property $pin arrival_max_rise]
    if {![string is double -strict $min] || ![string is double -strict $max] || abs($min) > 1e6 || abs($max) > 1e6} {
      continue
    }
    lappend early $min
    lappend late $max
  }
  set registers [llength $late]
  if {!$registers} {
    error "no register clock pin has an arrival"
  }
  set file [open $path w]
  puts $file "registers $registers"
  puts $file [format "early_mean %.1f" [expr {[tcl::mathop::+ {*}$early] / $registers}]]
  puts $file [format "late_mean %.1f" [expr {[tcl::mathop::+ {*}$late] / $registers}]]
  puts $file [format "mean %.1f" [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2 * $registers)}]]
  puts $file [format "early_min %.1f" [tcl::mathfunc::min {*}$early]]
  puts $file [format "late_max %.1f" [tcl::mathfunc::max {*}$late]]
  close $file
  puts "$path: [exec cat $path]"
}
