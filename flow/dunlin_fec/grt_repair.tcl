# Top repair on a first global route

# Placement estimates fell short of the routed wires of the FIFO's long
# select nets by 40 to 80%, so the slack after the clock tree's repair
# (+0.4 ps) read -208 ps on the global route (run top_route_4). This stage
# routes once, repairs on that route's parasitics and legalizes. The global
# route stage then routes the repaired database afresh in a session of its
# own, in place of the flow's incremental reroute, which had not ended after
# 25 minutes on the congested top (run top_route_1).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(FASTROUTE_TCL)

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_first.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# Repair on the route's parasitics
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_COMMON)/eco_util.tcl
source [file join [file dirname [info script]] repeater_util.tcl]
set before [eco_snapshot]
# Long nets near the slew or setup limit get repeaters at band sites first
# insert_buffer legalizes each new buffer with the detailed placer, whose
# grid only a legalization builds: without one in the session it stopped on a
# division by zero (SIGFPE in pointOffMacro, run top_route_10). The placement
# is legal already, so this one moves nothing.
detailed_placement {*}$::env(CLOCK_LEGALIZE_ARGS)
lassign [band_repeaters] repeaters unplanned
repair_design_helper
repair_timing_helper -max_buffer_percent 60
pull_in_repeaters $before

# Legalize the new cells
detailed_placement {*}$::env(CLOCK_LEGALIZE_ARGS)
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/5_0_grt_repair.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_0_grt_repair.sdc
