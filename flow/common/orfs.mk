# Stage targets of one level, run through ORFS

LEVELS :=

# The platform sets DONT_USE_CELLS itself, so the list goes on make's command
# line. DFFHQx4 has no scan twin: flops then map to DFFHQN*, which
# scan_swap.tcl turns into SDFH*. SDFH* stays usable, so that repair can size
# the scan flops.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

# $(call orfs,LEVEL,TARGETS)
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk \
	WORK_HOME=$(BUILD_DIR)/$(1) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' $(2)

results = $(BUILD_DIR)/$(1)/results/asap7/$(1)/base

# $(eval $(call level_rules,LEVEL))
define level_rules
LEVELS += $(1)
.PHONY: synth-$(1) floorplan-$(1) gpl-$(1) place-$(1) cts-$(1) route-$(1) final-$(1) abstract-$(1)
.PHONY: check-floorplan-$(1) report-$(1) image-$(1)

synth-$(1):
	$$(call orfs,$(1),synth)

floorplan-$(1):
	$$(call orfs,$(1),floorplan)

gpl-$(1):
	$$(call orfs,$(1),3_3_place_gp)

place-$(1):
	$$(call orfs,$(1),place)

cts-$(1):
	$$(call orfs,$(1),cts)

route-$(1):
	$$(call orfs,$(1),route)

# A level in ECO_LEVELS runs its ECO rounds (level-eco) between routing and
# the final report.
final-$(1):
	$$(if $$(filter $(1),$$(ECO_LEVELS)),$$(call orfs,$(1),route level-eco))
	$$(call orfs,$(1),finish)

abstract-$(1): final-$(1)
	$$(call orfs,$(1),level-abstract)

check-floorplan-$(1):
	$$(call orfs,$(1),run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_plan \
		CHECK_ODB=$$(or $$(CHECK_ODB),$$(call results,$(1))/$$(or $$(CHECK_STEM),3_place).odb))

report-$(1):
	$$(call orfs,$(1),level-report)

image-$(1):
	$$(call orfs,$(1),level-image)
endef
