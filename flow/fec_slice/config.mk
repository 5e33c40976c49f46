# Encoder slice

export DESIGN_NAME = fec_slice
LEVEL_DESIGN = designs/fec_slice.json

# SRAM banks
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Tall core of the plan (about 60 x 190 um), with both SRAM stacks along its sides
# Sized at 46%, the highest starting utilization that routed: 40% and 46% route
# with no overflow, 52% does not converge (runs slice_util40, slice_util46 and
# slice_util52). The miss against the specification's 52% is listed in
# signoff/pending (fec_slice-starting-utilization).
export LEVEL_ASPECT = 3.17
export LEVEL_UTILIZATION = 0.46

# No rows in the 8 um above the SRAMs: that part of the north band stays free for
# the wires from the pins to the column, and the port logic stays above the
# column. With rows there, the band's cells spilled their wires across the SRAMs
# (overflow 3,884 and 8,401 against 113, runs slice_grt_adjust, slice_halo_4 and
# slice_halo_8). At 46% the band is 11 um high, so its top 3 um keep their rows
# (run slice_route_46, no overflow).
export MACRO_ROWS_HALO_Y = 8

# Routing M2 to M5, supply pins on M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
# Sixty congestion iterations in place of 30, for the column's top
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 10 -verbose
export FASTROUTE_TCL := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/fastroute.tcl

include $(dir $(lastword $(MAKEFILE_LIST)))../common/config.mk
