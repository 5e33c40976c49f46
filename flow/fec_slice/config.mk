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
# The outline that run slice_route_46 gave at 46%, held so that the top's die
# stays: the present netlist alone would take one row off the core.
export LEVEL_CORE_SIZE = 56.916 180.360

# No rows in the 8 um above the SRAMs: that part of the north band stays free for
# the wires from the pins to the column, and the port logic stays above the
# column. With rows there, the band's cells spilled their wires across the SRAMs
# (overflow 3,884 and 8,401 against 113, runs slice_grt_adjust, slice_halo_4 and
# slice_halo_8). At 46% the band is 11 um high, so its top 3 um keep their rows
# (run slice_route_46, no overflow).
export MACRO_ROWS_HALO_Y = 8

# Clock tree
# The check word's address registers sit about 50 um north of the rest of their
# gated branch, and the tree builder hung them on leaves up to 93 um away, at
# 89.8 ps of clock slew (run slice_eco_46). post_cts.tcl gives such sinks a
# leaf buffer of their own.
export CLOCK_SINK_REACH_UM = 30

# Repair slew to 75% of the limit
# Estimated wires read short against the extracted ones, and 32 pins were over
# 320 ps at the slow corner after routing (run slice_eco_46), the worst on a
# port register's QN that feeds four sub-encoder gates across the column.
export SLEW_MARGIN = 25

# Routing M2 to M5, supply pins on M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
# Sixty congestion iterations in place of 30, for the column's top
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 10 -verbose
export FASTROUTE_TCL := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/fastroute.tcl

include $(dir $(lastword $(MAKEFILE_LIST)))../common/config.mk

# ECO rounds on the routed slice
# Each round runs in a session of one corner on parasitics extracted afresh:
# surplus input hold buffers and slew at the slow corner, then hold to
# ECO_HOLD_MARGIN at the fast corner and routing, then SLVT swaps on the last
# failing paths at the slow corner, and a last look at the fast corner. The
# result goes back into the flow as
# 6_1_fill.odb, from which the final report, the GDS and the abstract are made.
# Flat timing of the hierarchy reads hold inside a block 4 to 6 ps worse than
# the block alone, so the slice keeps that much in hand.
export ECO_HOLD_MARGIN = 6
export ECO_HOLD_BUFFER_PERCENT = 5
export ECO_GLOBAL_ROUTE_ARGS = -congestion_iterations 60
export ECO_DROUTE_END_ITER = 64
export ECO_DIR = $(RESULTS_DIR)/eco
ECO_SCRIPTS = $(LEVEL_DIR)
ECO_SLOW = ECO_CORNER=SS ECO_LIBS="$(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)"
ECO_FAST = ECO_CORNER=FF ECO_LIBS="$(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)"
.PHONY: level-eco
level-eco:
	mkdir -p $(ECO_DIR)
	if [ $(RESULTS_DIR)/5_route.odb -nt $(RESULTS_DIR)/5_4_eco.odb ]; then \
	  $(ECO_SLOW) ECO_ODB=$(RESULTS_DIR)/5_route.odb ECO_SPEF=$(ECO_DIR)/route.spef \
	    $(OPENROAD_CMD) $(COMMON_DIR)/eco_extract.tcl 2>&1 | tee $(LOG_DIR)/5_4_eco_1_extract.log && \
	  $(ECO_SLOW) ECO_ODB=$(RESULTS_DIR)/5_route.odb ECO_SPEF=$(ECO_DIR)/route.spef ECO_OUT=$(ECO_DIR)/inputs.odb \
	    $(OPENROAD_CMD) $(ECO_SCRIPTS)/eco_input_hold.tcl 2>&1 | tee $(LOG_DIR)/5_4_eco_2_inputs.log && \
	  $(ECO_FAST) ECO_ODB=$(ECO_DIR)/inputs.odb ECO_SPEF=$(ECO_DIR)/route.spef ECO_OUT=$(ECO_DIR)/hold.odb \
	    $(OPENROAD_CMD) $(COMMON_DIR)/eco_hold.tcl 2>&1 | tee $(LOG_DIR)/5_4_eco_3_hold.log && \
	  $(ECO_SLOW) ECO_ODB=$(ECO_DIR)/hold.odb ECO_SPEF=$(ECO_DIR)/hold.spef \
	    $(OPENROAD_CMD) $(COMMON_DIR)/eco_extract.tcl 2>&1 | tee $(LOG_DIR)/5_4_eco_4_extract.log && \
	  $(ECO_SLOW) ECO_ODB=$(ECO_DIR)/hold.odb ECO_SPEF=$(ECO_DIR)/hold.spef ECO_OUT=$(RESULTS_DIR)/5_4_eco.odb \
	    $(OPENROAD_CMD) $(ECO_SCRIPTS)/eco_slvt.tcl 2>&1 | tee $(LOG_DIR)/5_4_eco_5_slvt.log && \
	  $(ECO_FAST) ECO_ODB=$(RESULTS_DIR)/5_4_eco.odb ECO_SPEF=$(ECO_DIR)/hold.spef \
	    $(OPENROAD_CMD) $(COMMON_DIR)/eco_check.tcl 2>&1 | tee $(LOG_DIR)/5_4_eco_6_check.log; \
	fi
	cmp -s $(RESULTS_DIR)/5_4_eco.odb $(RESULTS_DIR)/6_1_fill.odb || cp $(RESULTS_DIR)/5_4_eco.odb $(RESULTS_DIR)/6_1_fill.odb
	cmp -s $(RESULTS_DIR)/5_route.sdc $(RESULTS_DIR)/6_1_fill.sdc || cp $(RESULTS_DIR)/5_route.sdc $(RESULTS_DIR)/6_1_fill.sdc
