# Top global route

# The flow's global route stage stops on the overflow that the first route is
# allowed to leave: its incremental reroutes and its parasitics estimate after
# them fail on a congested route (GRT-0116, then EST-0005, runs top_route_1
# and top_route_2). This stage runs the one route on the database that the
# repair stage wrote (grt_repair.tcl) and writes what detailed routing reads.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_grt_repair.odb 5_0_grt_repair.sdc

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# Report timing on the global route's parasitics
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
