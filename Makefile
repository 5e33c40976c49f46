# Dunlin-FEC build

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR := $(PROJECT_DIR)/build
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

.PHONY: help test
help:
	@echo "make test                 CI suite (scripts/run_tests.sh)"
	@echo "make STAGE-LEVEL          STAGE: synth floorplan gpl place cts route final abstract"
	@echo "                          LEVEL: $(LEVELS)"
	@echo "make check-floorplan-LEVEL  floorplan rules of a placed partition"
	@echo "NUM_CORES=$(NUM_CORES) threads for every run"

test:
	NUM_CORES=$(NUM_CORES) scripts/run_tests.sh

include flow/common/orfs.mk
include $(sort $(wildcard flow/*/rules.mk))
