# First global-route pass of the slice

# Route the clock-tree database once, with no extra iterations, and keep it with
# its overflow, so that grt_map.py can draw where the first pass ran out of room.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(FASTROUTE_TCL)
pin_access
global_route -allow_congestion -congestion_iterations 0 -verbose
write_db $::env(GRT_FIRST_ODB)
