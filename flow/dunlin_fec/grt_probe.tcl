# Congestion probe on a placed database

# Route a placement globally, without a clock tree, so that floorplan and
# placement changes are judged by the global router's overflow before the
# clock tree stage. It writes no database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(PROBE_ODB)] 3_place.sdc
source $::env(FASTROUTE_TCL)

global_route -congestion_report_file $::env(REPORTS_DIR)/probe_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
