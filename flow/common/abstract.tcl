# Timing view of one corner, and the abstract

# Read the corner's libraries and the finished level
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef

# Leave the source latency out of the model, which would count it into every arc
set_clock_latency -source 0 [all_clocks]
set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$::env(VIEW_CORNER) $::env(VIEW_DIR)/${name}_$::env(VIEW_CORNER).lib

# Record the mean clock arrival at the level's registers, which the top's tree
# must lead the clock pin by
set insertion [open $::env(VIEW_DIR)/${name}_$::env(VIEW_CORNER).insertion w]
puts $insertion [format "%.1f" [mean_clock_arrival core_clk]]
close $insertion
if {$::env(VIEW_CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}
