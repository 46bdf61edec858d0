# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# PIN MESH PITCH
# The M8 and M9 pairs are spread over the core so that the first and the last pair of each layer lie
# within a micron of the core's edges, at close to 10.8 um. Both rails then reach every edge, and each
# mesh crossing, where the top feeds the block, serves about 117 um2.
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set mesh_width 1.6
set mesh_spacing 0.8
set mesh_margin 1.0

proc mesh_pitch {length} {
  global mesh_width mesh_spacing mesh_margin
  set span [expr {$length - 2 * $mesh_margin - 2 * $mesh_width - $mesh_spacing}]
  set pairs [expr {max(1, round($span / 10.8))}]
  return [expr {floor($span / $pairs / 0.08) * 0.08}]
}
set m8_pitch [mesh_pitch [expr {double([$core dy]) / $dbu}]]
set m9_pitch [mesh_pitch [expr {double([$core dx]) / $dbu}]]
puts [format "supply mesh: M8 pitch %.2f um, M9 pitch %.2f um" $m8_pitch $m9_pitch]

# CORE GRID
define_pdn_grid -name core -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $m8_pitch -offset $mesh_margin
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $m9_pitch -offset $mesh_margin
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches widened to the deck's via spacing, which pdngen's default arrays break on V6 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM GRID
# M5 straps join the M4 rails of each SRAM to the core grid's M6.
define_pdn_grid -name sram -macro -cells {fakeregfile_128x64 fakeregfile_64x64} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
