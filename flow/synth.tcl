yosys -import

set top pampero_ldc
set out $::env(FLOW_OUT)
file mkdir $out/reports

# LIBRARIES
# SS corner only, unpacked once into the build folder for ABC. LVT comes first, since it gives the flops.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out/lib
set cell_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group [list AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 OA_${vt}_SS_nldm_211120 \
                      SIMPLE_${vt}_SS_nldm_211120 SEQ_${vt}_SS_nldm_220123] {
    set source [glob $lib_dir/asap7sc7p5t_$group.lib*]
    set lib $out/lib/asap7sc7p5t_$group.lib
    set file [open $source rb]
    set text [read $file]
    close $file
    if {[file extension $source] eq ".gz"} {
      set text [zlib gunzip $text]
    }
    set file [open $lib wb]
    puts -nonewline $file $text
    close $file
    lappend cell_libs $lib
  }
}
set macro_libs [list $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib]

foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib $lib
}

# ELABORATION
# LANES from the environment overrides the top's default, for the trial synthesis of the other count.
set overrides {}
if {[info exists ::env(LANES)]} {
  set overrides [list -G LANES=$::env(LANES)]
}
read_slang --keep-hierarchy --ignore-assertions {*}$overrides {*}$::env(RTL_FILES)
hierarchy -check -top $top

# GENERIC SYNTHESIS
# Carry chains are mapped as Kogge-Stone prefix trees, because the default ripple map is too slow for
# the 36-bit schedule address adder of the loader.
synth -top $top -noabc -run :fine
opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast
synth -top $top -noabc -run check:
opt_clean -purge

# REGISTER NAMES
# Flops are named after the net they drive, so that equivalence can pair them with the RTL.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# FLIP-FLOPS
# Every flop goes to DFFHQNx1, which has a scan twin (SDFHx1).
set seq_lib [lsearch -inline $cell_libs *_SEQ_LVT_*]
set flop_dont_use {}
foreach cell {DFFHQNx2* DFFHQNx3* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*} {
  lappend flop_dont_use -dont_use $cell
}
dfflibmap -liberty $seq_lib {*}$flop_dont_use
opt -undriven

# LOGIC MAPPING
# ABC maps to LVT and SLVT only. RVT serves the clock gates, which the RTL instantiates. The delay
# target (650 ps) is the logic budget of one stage (Pampero-LDC plan, Stage budget).
set abc_libs {}
foreach lib $cell_libs {
  if {![string match *_RVT_* $lib]} {
    lappend abc_libs -liberty $lib
  }
}
set abc_dont_use {}
foreach cell {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*} {
  lappend abc_dont_use -dont_use $cell
}
set constr $out/abc.constr
set file [open $constr w]
puts $file "set_driving_cell BUFx4_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file

# ABC relaxes every path of a netlist to its slowest one, so the units are mapped one by one to keep
# the control paths from setting the target of the interpolators.
abc {*}$abc_libs {*}$abc_dont_use -constr $constr -D 650
opt_clean -purge

# REPORTS BY UNIT
set stat_libs {}
foreach lib [concat $cell_libs $macro_libs] {
  lappend stat_libs -liberty $lib
}
tee -q -o $out/reports/synth_units.rpt stat {*}$stat_libs
tee -q -o $out/reports/synth_units.json stat -json {*}$stat_libs

# FLAT NETLIST
flatten
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
setundef -zero
splitnets
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert
select -assert-none {t:$*}
tee -q -o $out/reports/synth_area.rpt stat {*}$stat_libs
write_verilog -noexpr -noattr -nohex -nodec $out/1_synth.v

# VT MIX
set counts [dict create L 0 R 0 SL 0]
set file [open $out/reports/synth_area.rpt]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s+(\d+)\s+\S+\s+\S+_ASAP7_75t_(L|R|SL)$} $line -> count vt]} {
    dict incr counts $vt $count
  }
}
close $file
set total [tcl::mathop::+ {*}[dict values $counts]]
puts [format "cells %d" $total]
dict for {vt count} $counts {
  puts [format "cells %-2s %6d %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
