# Top global route with its usage map by layer

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(MAP_ODB)] [file rootname [file tail $::env(MAP_ODB)]].sdc
file mkdir $::env(MAP_DIR)

pin_access
global_route -congestion_report_file $::env(MAP_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# Write the die and the partitions' outlines
set block [ord::get_db_block]
set out [open $::env(MAP_DIR)/outlines.csv w]
puts $out "name,x0,y0,x1,y1"
set die [$block getDieArea]
puts $out [format "die,%.3f,%.3f,%.3f,%.3f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
  {expr {$value / 1000.0}}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out [format "%s,%.3f,%.3f,%.3f,%.3f" [$inst getName] {*}[lmap value \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / 1000.0}}]]
  }
}
close $out

# Dump the router's usage of each layer, in percent of its capacity
# The map is the GUI's routing congestion heat map, which needs openroad -gui.
foreach layer {M2 M3 M4 M5 M6 M7} {
  gui::set_heatmap Routing Layer $layer
  gui::set_heatmap Routing rebuild
  gui::dump_heatmap Routing $::env(MAP_DIR)/usage_$layer.csv
}
