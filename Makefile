# Dunlin-FEC build

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR := $(PROJECT_DIR)/build
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

.PHONY: help test signoff
help:
	@echo "make test                 CI suite (scripts/run_tests.sh)"
	@echo "make signoff              every level to GDS, its sign-off run and the project's own checks (hours)"
	@echo "make STAGE-LEVEL          STAGE: synth floorplan gpl place cts route final abstract"
	@echo "                          LEVEL: $(LEVELS)"
	@echo "make check-floorplan-LEVEL  floorplan rules of a placed level (scripts/check_floorplan.tcl)"
	@echo "make handoff-LEVEL        GDS, LEF, Liberty a corner, netlist, SPEF, SDC a mode and corner and a manifest of a"
	@echo "                          finished level under HANDOFF_DIR/REVISION/LEVEL (REVISION: base, late)"
	@echo "make grt-dunlin_fec       the top's repair on a first global route, then its final global route"
	@echo "make eco-dunlin_fec       the top's ECO round on its routed database (also run by final-dunlin_fec)"
	@echo "make grt-probe-dunlin_fec global route of a placed top alone (PROBE_ODB), to judge a floorplan"
	@echo "make ir-dunlin_fec        the top's static IR drop with the partitions' power spread along their pins"
	@echo "make late-trial           the late change's budgets timed on the routed top"
	@echo "make eco-late-LEVEL       late revision of a level from its finished base (LATE_BASE_DIR), as flow variant late"
	@echo "make eco-late-report-LEVEL  cells disturbed and clock tree of the late revision against its base (LEVEL/late_report.txt)"
	@echo "make grt-map-dunlin_fec   global route of a repaired top with its usage by layer and region (MAP_ODB, MAP_DIR)"
	@echo "NUM_CORES=$(NUM_CORES) threads for every run"

test:
	NUM_CORES=$(NUM_CORES) scripts/run_tests.sh

signoff:
	NUM_CORES=$(NUM_CORES) scripts/signoff_all.sh

include flow/common/orfs.mk
include $(sort $(wildcard flow/*/rules.mk))

include flow/common/handoff.mk
