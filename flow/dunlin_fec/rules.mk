# Top-level targets

$(eval $(call level_rules,dunlin_fec))

# Floorplan rules of a placed level, read with the level's own flow settings
CHECK_STEM ?= 3_place
check-plan-%:
	$(call orfs,$*,run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl \
		CHECK_ODB=$(or $(CHECK_ODB),$(call results,$*)/$(CHECK_STEM).odb) RUN_LOG_NAME_STEM=check_plan)
