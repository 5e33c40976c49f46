# Shared ORFS settings of the hardened levels

COMMON_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(COMMON_DIR)/../..)
LEVEL_DIR := $(PROJECT_DIR)/flow/$(DESIGN_NAME)
export FLOW_COMMON = $(COMMON_DIR)

export PLATFORM = asap7
export DESIGN_NICKNAME = $(DESIGN_NAME)

# Sources, in the order of the level's design description (LEVEL_DESIGN)
LEVEL_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/$(LEVEL_DESIGN))
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(LEVEL_RTL))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/$(DESIGN_NAME)_func.sdc
export LEVEL_SDC = $(SDC_FILE)

# Leave scan_en free in the flow, so that shift paths get hold repair
export SCAN_EN_FREE = 1

# Libraries
# The first Vt gives the flops, ties and clock buffers.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_SCRIPT = $(COMMON_DIR)/synth.tcl
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE =
# ABC's delay script on the first Vt alone, and no generic ABC pass before it:
# the smallest netlist of the runs tried, with the same slack (run record *Slice mapping: ABC script and Vt*).
export ABC_AREA ?= 0
export SYNTH_ARGS ?= -noabc
export SYNTH_FIRST_VT ?= 1
export ABC_CLOCK_PERIOD_IN_PS = 941

# Floorplan
# size.tcl sizes the core from the scan netlist's cell area at LEVEL_UTILIZATION
# and LEVEL_ASPECT (height over width); scan_swap.tcl then makes every flop a
# scan flop.
export LEVEL_UTILIZATION ?= 0.52
export CORE_MARGIN_UM ?= 1.08
export PRE_FLOORPLAN_TCL = $(COMMON_DIR)/size.tcl
export FOOTPRINT_TCL = $(LEVEL_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X ?= 2
export MACRO_ROWS_HALO_Y ?= 2

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 8

# Clock tree and repair
# The SDC is read again once the tree is built, so that the port budgets count
# from the clock's mean arrival (post_cts.tcl). The macros' clock pins stay off
# the tree while it is built, and each then gets a buffer of its own on the net
# MACRO_CLOCK_LEVELS buffers above its nearest leaf. Four levels is the register
# tree's root net in the slice, which clocks the SRAMs ahead of the registers
# that write them. The leaves of the port registers are fed PORT_CLOCK_LEVELS
# buffers higher up.
export LAYER_PARASITICS_FILE = $(COMMON_DIR)/parasitics.tcl
export PRE_CTS_TCL = $(COMMON_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_DIR)/post_cts.tcl
export MACRO_CLOCK_LEVELS ?= 4
export MACRO_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
export PORT_CLOCK_LEVELS ?= 1
# Smaller buffers and clusters than the tree builder picks alone (BUFx24 only,
# clusters of 30 sinks 50 um across): 23 ps less skew at the slow corner.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 20
export CLOCK_PORT = clk
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# Timing views, each corner in a session of its own, and the abstract LEF
# Written without the SDC's port drivers (TIMING_VIEW) and with scan_en free,
# so that the shift paths keep their arcs. They are written to a scratch
# folder, and a view replaces the one in VIEW_DIR only when its content
# differs: the next level's synthesis reads the views, and make judges them
# by date.
export VIEW_DIR = $(WORK_HOME)/abstract
.PHONY: level-abstract
level-abstract:
	rm -rf $(VIEW_DIR).next
	mkdir -p $(VIEW_DIR) $(VIEW_DIR).next
	TIMING_VIEW=1 VIEW_CORNER=SS VIEW_LIBS="$(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)" VIEW_DIR=$(VIEW_DIR).next $(OPENROAD_CMD) $(COMMON_DIR)/abstract.tcl
	TIMING_VIEW=1 VIEW_CORNER=TT VIEW_LIBS="$(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)" VIEW_DIR=$(VIEW_DIR).next $(OPENROAD_CMD) $(COMMON_DIR)/abstract.tcl
	TIMING_VIEW=1 VIEW_CORNER=FF VIEW_LIBS="$(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)" VIEW_DIR=$(VIEW_DIR).next $(OPENROAD_CMD) $(COMMON_DIR)/abstract.tcl
	for view in $(VIEW_DIR).next/*; do \
	  cmp -s $$view $(VIEW_DIR)/$${view##*/} || mv $$view $(VIEW_DIR)/; \
	done
	rm -rf $(VIEW_DIR).next

# Slack, size and worst paths of a stage (REPORT_STEM), for the run records
export REPORT_STEM ?= 3_place
export REPORT_SDC ?= $(REPORT_STEM).sdc
export REPORT_PATHS ?= 20
.PHONY: level-report
level-report:
	$(OPENROAD_CMD) $(COMMON_DIR)/report.tcl 2>&1 | tee $(REPORTS_DIR)/level_$(REPORT_STEM).txt

# Layout picture of a stage (IMAGE_STEM), for the floorplan notes
export IMAGE_STEM ?= 3_place
export IMAGE_PNG ?= $(PROJECT_DIR)/doc/images/$(DESIGN_NAME)_$(IMAGE_STEM).png
.PHONY: level-image
level-image:
	mkdir -p $(dir $(IMAGE_PNG))
	printf 'read_db %s\nwrite_def %s\n' $(RESULTS_DIR)/$(IMAGE_STEM).odb $(OBJECTS_DIR)/$(IMAGE_STEM).def \
	  > $(OBJECTS_DIR)/write_def.tcl
	$(OPENROAD_CMD) $(OBJECTS_DIR)/write_def.tcl
	IMAGE_DEF=$(OBJECTS_DIR)/$(IMAGE_STEM).def IMAGE_LEFS="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	  $(KLAYOUT_CMD) -zz -r $(COMMON_DIR)/image.py
