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
	@echo "NUM_CORES=$(NUM_CORES) threads for every run"

test:
	NUM_CORES=$(NUM_CORES) scripts/run_tests.sh

signoff:
	NUM_CORES=$(NUM_CORES) scripts/signoff_all.sh

include flow/common/orfs.mk
include $(sort $(wildcard flow/*/rules.mk))
