# CELL AND MACRO LIBERTY
# One corner a session. The SRAMs have a typical view only, which stands in at every corner.
set process [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
foreach vt {LVT RVT SLVT} {
  foreach group [list AO_${vt}_${process}_nldm_211120 INVBUF_${vt}_${process}_nldm_220122 \
                      OA_${vt}_${process}_nldm_211120 SIMPLE_${vt}_${process}_nldm_211120 SEQ_${vt}_${process}_nldm_220123] {
    read_liberty [glob $lib_dir/asap7sc7p5t_$group.lib*]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
