# Timing repair once the clock tree is built

# Read the SDC again, so that the port budgets count from the clock's mean arrival
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
estimate_parasitics -placement

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
