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
	@echo "make handoff-LEVEL        GDS, LEF, Liberty, netlist, SPEF and SDC under build/handoff/LEVEL"
	@echo "NUM_CORES=$(NUM_CORES) threads for every run"

test:
	NUM_CORES=$(NUM_CORES) scripts/run_tests.sh

signoff:
	NUM_CORES=$(NUM_CORES) scripts/signoff_all.sh

include flow/common/orfs.mk
include $(sort $(wildcard flow/*/rules.mk))

# Hand-off views of a finished level, gathered in one folder
handoff-%: abstract-%
	mkdir -p $(BUILD_DIR)/handoff/$*
	cp $(call results,$*)/6_final.gds $(call results,$*)/6_final.v $(call results,$*)/6_final.spef \
	  $(call results,$*)/6_final.sdc $(BUILD_DIR)/$*/abstract/$*.lef $(BUILD_DIR)/$*/abstract/$*_*.lib \
	  $(BUILD_DIR)/handoff/$*/
	ls -l $(BUILD_DIR)/handoff/$*
