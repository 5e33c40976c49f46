# Hand-off views of a finished level

REVISION ?= base
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_JOBS ?= 1
HANDOFF_SCRIPTS := $(PROJECT_DIR)/flow/common

# The base is signed off by signoff/LEVEL.toml, a revision by signoff/LEVEL_REVISION.toml
handoff_config = $(PROJECT_DIR)/signoff/$(1)$(if $(filter base,$(REVISION)),,_$(REVISION)).toml
handoff_results = $(BUILD_DIR)/$(1)/results/asap7/$(1)/$(REVISION)
handoff_out = $(HANDOFF_DIR)/$(REVISION)/$(1)

# The level is read from its finished database and never built: a missing
# file stops the rule before anything is written.
.PHONY: $(addprefix handoff-,$(LEVELS))
$(addprefix handoff-,$(LEVELS)): handoff-%:
	@echo "handoff: $* revision $(REVISION) from $(call handoff_results,$*) into $(call handoff_out,$*)"
	rm -rf $(call handoff_out,$*)
	python3 $(HANDOFF_SCRIPTS)/handoff_config.py --config $(call handoff_config,$*) --project $(PROJECT_DIR) \
	  --build $(BUILD_DIR) --database $(call handoff_results,$*) --out $(call handoff_out,$*)/work/config.mk
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) -f $(FLOW_HOME)/Makefile -f $(HANDOFF_SCRIPTS)/handoff_views.mk \
	  FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_DIR)/flow/$*/config.mk WORK_HOME=$(BUILD_DIR)/$* FLOW_VARIANT=$(REVISION) \
	  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' HANDOFF_CONFIG=$(call handoff_out,$*)/work/config.mk \
	  HANDOFF_OUT=$(call handoff_out,$*) HANDOFF_REVISION=$(REVISION) HANDOFF_SCRIPTS=$(HANDOFF_SCRIPTS) handoff-views
