# Top-level targets

ECO_LEVELS += dunlin_fec
$(eval $(call level_rules,dunlin_fec))

# ECO rounds alone, on the routed top
.PHONY: eco-dunlin_fec
eco-dunlin_fec:
	$(call orfs,dunlin_fec,level-eco)

# Late change budgets (client inputs and coded outputs at 470 ps) timed on the
# routed top beside the base budgets, at the slow corner
.PHONY: late-trial
late-trial:
	for sdc in dunlin_fec_func dunlin_fec_late_func; do \
	  $(call orfs,dunlin_fec,run RUN_SCRIPT=$(PROJECT_DIR)/scripts/late_change_trial.tcl \
	    TRIAL_ODB=$(call results,dunlin_fec)/6_final.odb TRIAL_SPEF=$(call results,dunlin_fec)/6_final.spef \
	    TRIAL_SDC=$(PROJECT_DIR)/constraints/$$sdc.sdc RUN_LOG_NAME_STEM=late_trial_$$sdc) || exit 1; \
	done

# Global route as a stage of the project's own (flow/dunlin_fec/global_route.tcl),
# which the flow's detailed routing then takes up
TOP_RESULTS := $(call results,dunlin_fec)
.PHONY: grt-dunlin_fec
grt-dunlin_fec: $(TOP_RESULTS)/5_1_grt.odb
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/5_0_grt_repair.odb
	$(call orfs,dunlin_fec,run RUN_SCRIPT=$(PROJECT_DIR)/flow/dunlin_fec/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt)
$(TOP_RESULTS)/5_0_grt_repair.odb: $(TOP_RESULTS)/4_cts.odb
	$(call orfs,dunlin_fec,run RUN_SCRIPT=$(PROJECT_DIR)/flow/dunlin_fec/grt_repair.tcl RUN_LOG_NAME_STEM=5_0_grt_repair)
$(TOP_RESULTS)/4_cts.odb:
	$(call orfs,dunlin_fec,cts)
route-dunlin_fec final-dunlin_fec: grt-dunlin_fec

# Global route of a placed database alone, to judge a floorplan or placement
# by its overflow (PROBE_ODB names a database in the results folder)
.PHONY: grt-probe-dunlin_fec
grt-probe-dunlin_fec:
	$(call orfs,dunlin_fec,run RUN_SCRIPT=$(PROJECT_DIR)/flow/dunlin_fec/grt_probe.tcl RUN_LOG_NAME_STEM=grt_probe \
		PROBE_ODB=$(or $(PROBE_ODB),3_place.odb))

# Static IR drop of the routed top with each partition's power spread along its
# supply pins (scripts/top_ir.tcl), in place of the sign-off tool's top figure
.PHONY: ir-dunlin_fec
ir-dunlin_fec:
	FLOW_HOME=$(FLOW_HOME) IR_ODB=$(call results,dunlin_fec)/6_final.odb IR_POWER=$(or $(IR_POWER),$(BUILD_DIR)/signoff) \
	  IR_DIR=$(BUILD_DIR)/dunlin_fec/ir openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(PROJECT_DIR)/scripts/top_ir.tcl

# Global route of a repaired database with its usage map by layer and region
# (flow/dunlin_fec/grt_map.tcl, scripts/grt_regions.py). The map needs the GUI,
# which runs off screen.
.PHONY: grt-map-dunlin_fec
grt-map-dunlin_fec:
	QT_QPA_PLATFORM=offscreen $(call orfs,dunlin_fec,run RUN_SCRIPT=$(PROJECT_DIR)/flow/dunlin_fec/grt_map.tcl \
		RUN_LOG_NAME_STEM=grt_map OPENROAD_CMD="openroad -gui -exit -no_init -threads $(NUM_CORES)" \
		MAP_ODB=$(or $(MAP_ODB),5_0_grt_repair.odb) MAP_DIR=$(or $(MAP_DIR),$(BUILD_DIR)/dunlin_fec/grt_map))
	python3 scripts/grt_regions.py $(or $(MAP_DIR),$(BUILD_DIR)/dunlin_fec/grt_map) | tee $(or $(MAP_DIR),$(BUILD_DIR)/dunlin_fec/grt_map)/regions.txt
