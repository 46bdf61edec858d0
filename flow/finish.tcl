set out $::env(FLOW_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(NUM_THREADS)

read_db $out/5_4_eco_route.odb

# FILLER
# Only plain fillers are placed, because decap cells added after routing can break spacing to the
# wires. Fillers of each Vt are listed, since the placer fills a gap with the implant of its neighbours.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# DATABASE, DEF AND NETLIST
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $out/6_final.v

# GDS
# The platform's technology file, with its LEF list replaced by absolute paths, since KLayout counts
# relative ones from the DEF's folder and drops the vias without an error.
set file [open $platform/KLayout/asap7.lyt]
set technology [read $file]
close $file
set lefs {}
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef fakeregfile_64x64.lef} {
  append lefs "<lef-files>[file normalize $platform/lef/$lef]</lef-files>"
}
if {![regsub {<lef-files>.*</lef-files>} $technology $lefs technology]} {
  error "no LEF list in the platform's technology file"
}
set file [open $out/6_final.lyt w]
puts -nonewline $file $technology
close $file

# Cells stay instances of the kit's GDS. The SRAMs have no GDS and stay empty boxes.
set gds_files {}
foreach vt {L R SL} {
  lappend gds_files [file normalize $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds]
}
set ::env(GDS_ALLOW_EMPTY) {fakeregfile_.*}
file delete -force $out/6_final.gds
exec >@stdout 2>@stderr $::env(KLAYOUT) -zz -rd design_name=[[ord::get_db_block] getName] \
  -rd in_def=$out/6_final.def -rd in_files=[join $gds_files] -rd seal_file= -rd out_file=$out/6_final.gds \
  -rd tech_file=$out/6_final.lyt -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py
if {![file exists $out/6_final.gds] || [file size $out/6_final.gds] == 0} {
  error "KLayout wrote no GDS"
}
