# Timing view for the hand-off

# Stop on a port driver in the level's SDC, which must leave it out while
# TIMING_VIEW is set: write_timing_model would count it into every arc.
proc set_driving_cell {args} {
  error "set_driving_cell in $::env(LEVEL_SDC) while TIMING_VIEW is set: guard it with TIMING_VIEW, since the timing view would count the driver into every arc"
}

suppress_message STA 1212
source $::env(FLOW_COMMON)/abstract.tcl
puts "handoff: wrote $::env(DESIGN_NAME)_$::env(VIEW_CORNER).lib"
