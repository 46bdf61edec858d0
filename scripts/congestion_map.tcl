set out $::env(FLOW_OUT)
set maps $::env(CONGESTION_OUT)
set_thread_count $::env(NUM_THREADS)
read_db $out/5_1_grt.odb
set block [ord::get_db_block]

# GRID FROM THE GUIDES
# The heat map needs the global router's grid, which an incremental start rebuilds from the guides
# in the database. Layers and reserves are those of the global route stage.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 $::env(GRT_ADJUST)
set_global_routing_layer_adjustment M2 $::env(GRT_ADJUST_M2)
global_route -start_incremental
global_route -end_incremental

# HEAT MAPS
file mkdir $maps
# A changed setting takes effect only once the map is rebuilt.
gui::dump_heatmap Routing $maps/routing_all.csv
foreach layer {M2 M3 M4 M5 M6 M7} {
  gui::set_heatmap Routing Layer $layer
  gui::set_heatmap Routing rebuild
  gui::dump_heatmap Routing $maps/routing_$layer.csv
}

# MACRO OUTLINES
set file [open $maps/macros.csv w]
puts $file "name,x0,y0,x1,y1"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $file [format "%s,%.3f,%.3f,%.3f,%.3f" [$inst getName] [expr {[$box xMin] / 1000.0}] \
                  [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
  }
}
close $file
set die [$block getDieArea]
set file [open $maps/die.txt w]
puts $file [format "%.3f %.3f" [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]]
close $file
puts "congestion maps written to $maps"
