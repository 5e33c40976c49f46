# Late change: ECO revision of every level

# Base databases and revision outputs
# The revision starts from each level's finished base database under
# LATE_BASE_DIR, and is written as the flow variant "late" under BUILD_DIR.
LATE_DIR := $(PROJECT_DIR)/flow/late
LATE_BASE_DIR ?= $(BUILD_DIR)
late_base = $(LATE_BASE_DIR)/$(1)/results/asap7/$(1)/base
late_results = $(BUILD_DIR)/$(1)/results/asap7/$(1)/late
late_views = $(call late_results,$(1))/abstract
LATE_THREADS ?= $(NUM_CORES)
late_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk \
	WORK_HOME=$(BUILD_DIR)/$(1) NUM_CORES=$(LATE_THREADS) DONT_USE_CELLS='$(DONT_USE)' FLOW_VARIANT=late $(2)

# Final report, GDS and timing views of a revision whose 6_1_fill.odb is written
define late_finish
	$(call late_orfs,$(1),$(2) do-6_report do-gds)
	$(call late_orfs,$(1),$(2) VIEW_DIR=$(call late_views,$(1)) level-abstract)
endef

# Partitions
# Neither partition changes: its revision is the base's finished database,
# reported, streamed and characterized again in the variant's own folder.
define late_partition_rules
.PHONY: eco-late-$(1)
eco-late-$(1): $(call late_views,$(1))/$(1).lef

$(call late_views,$(1))/$(1).lef: $(call late_base,$(1))/6_final.odb $(call late_base,$(1))/6_final.sdc
	mkdir -p $(call late_results,$(1))
	cp $(call late_base,$(1))/6_final.odb $(call late_results,$(1))/6_1_fill.odb
	cp $(call late_base,$(1))/6_final.sdc $(call late_results,$(1))/6_1_fill.sdc
	cp $(call late_base,$(1))/6_final.sdc $(call late_results,$(1))/6_final.sdc
	$(call late_finish,$(1))
endef
$(eval $(call late_partition_rules,fec_slice))
$(eval $(call late_partition_rules,fec_seq))

# Top
# The coded pins move to the east edge, their nets are routed again, and only
# the port chains of both buses may be resized or buffered (eco_top.tcl). The
# revision's parasitics are then extracted, both buses timed at the slow
# corner, and the partitions' revisions used for the views and the GDS.
LATE_TOP = $(call late_results,dunlin_fec)
LATE_TOP_LOGS = $(BUILD_DIR)/dunlin_fec/logs/asap7/dunlin_fec/late
LATE_SDC = $(PROJECT_DIR)/constraints/dunlin_fec_late_func.sdc
LATE_SETUP_MARGIN ?= 20
# Slew (ps) that every signal net meets on the routed revision at SS, where
# its driver can be upsized (eco_slew.tcl): 90% of the specification's 320 ps,
# as the base's ECO repairs to
LATE_SLEW_BAR ?= 288
# Slew (ps) over which a net that a register or a partition drives, whose
# driver keeps its master, gets a repeater at the driver (eco_slew.tcl): 95%
# of the limit, since a repeater is a new cell and both its nets are routed
# anew, and the step's extraction reads as sign-off does (330.3 ps at
# _24820_/A on the third clean build's revision, in both). The band repeater.
LATE_SLEW_BUFFER_BAR ?= 304
LATE_SLEW_BUFFER ?= BUFx6f_ASAP7_75t_L
# The router found no access point at the scan input of coded register 393 in
# the base's ECO round and again in the first late trial, after two rounds,
# and started over (DRT-1231): its nets are routed again from the start. So
# are those of coded register 221, whose D pin stopped the late route of run
# top_route_9d and the first ECO round of run top_route_10 (DRT-1231); the
# route run again in the same session then stalled at 237 violations.
LATE_FREE_CELLS ?= u_output.coded_data*393*_SDFF_* u_output.coded_data*221*_SDFF_*
LATE_PARTITIONS = SLICE_ABSTRACT=$(call late_views,fec_slice) SEQ_ABSTRACT=$(call late_views,fec_seq) \
	ADDITIONAL_GDS='$(call late_results,fec_slice)/6_final.gds $(call late_results,fec_seq)/6_final.gds'

# One pass of the slew step (eco_slew.tcl) on the revision's latest
# extraction, and a fresh extraction of its result: pass $(1), extraction
# $(2). The step reads each net only as its own input was routed: the nets
# that its route lays, a repeater's among them, are first timed on the
# extraction after it. So a second pass reads them there and mends any net
# still over a bar, a repeater too small for its wire by upsizing it; where
# none is, it routes nothing and writes the database as it stands.
define late_slew_pass
	$(call late_orfs,dunlin_fec,$(LATE_PARTITIONS) run RUN_SCRIPT=$(LATE_DIR)/eco_slew.tcl RUN_LOG_NAME_STEM=6_0_late_slew$(1) \
		LEVEL_SDC=$(LATE_SDC) LATE_SLEW_BAR=$(LATE_SLEW_BAR) LATE_SLEW_BUFFER_BAR=$(LATE_SLEW_BUFFER_BAR) \
		LATE_SLEW_BUFFER=$(LATE_SLEW_BUFFER) ECO_ODB=$(LATE_TOP)/6_1_fill.odb ECO_SPEF=$(LATE_TOP)/eco/late.spef \
		ECO_OUT=$(LATE_TOP)/eco/late_slew$(1).odb LATE_DRC_OUT=$(LATE_TOP)/eco/late_slew$(1)_drc.rpt \
		LATE_LOG=$(LATE_TOP_LOGS)/6_0_late_slew$(1).log)
	cp $(LATE_TOP)/eco/late_slew$(1).odb $(LATE_TOP)/6_1_fill.odb
	$(call late_orfs,dunlin_fec,$(LATE_PARTITIONS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=6_0_late_extract$(2) \
		ECO_LIBS='$$(SLOW_LIB_FILES)' ECO_ODB=$(LATE_TOP)/6_1_fill.odb ECO_SPEF=$(LATE_TOP)/eco/late.spef)
endef

.PHONY: eco-late-dunlin_fec
eco-late-dunlin_fec: $(LATE_TOP)/6_final.gds

$(LATE_TOP)/6_final.gds: $(call late_base,dunlin_fec)/6_final.odb $(call late_views,fec_slice)/fec_slice.lef \
		$(call late_views,fec_seq)/fec_seq.lef $(LATE_SDC) $(LATE_DIR)/eco_top.tcl $(LATE_DIR)/eco_slew.tcl
	mkdir -p $(LATE_TOP)/eco
	$(call late_orfs,dunlin_fec,$(LATE_PARTITIONS) run RUN_SCRIPT=$(LATE_DIR)/eco_top.tcl RUN_LOG_NAME_STEM=6_0_late_eco \
		LATE_BASE_ODB=$(call late_base,dunlin_fec)/6_final.odb LATE_BASE_SPEF=$(call late_base,dunlin_fec)/6_final.spef \
		LEVEL_SDC=$(LATE_SDC) LATE_SETUP_MARGIN=$(LATE_SETUP_MARGIN) LATE_FREE_CELLS='$(LATE_FREE_CELLS)' LATE_OUT=$(LATE_TOP)/6_1_fill.odb \
		LATE_SDC_OUT=$(LATE_TOP)/6_1_fill.sdc LATE_DRC_OUT=$(LATE_TOP)/eco/late_drc.rpt LATE_LOG=$(LATE_TOP_LOGS)/6_0_late_eco.log)
	cp $(LATE_TOP)/6_1_fill.sdc $(LATE_TOP)/6_final.sdc
	$(call late_orfs,dunlin_fec,$(LATE_PARTITIONS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=6_0_late_extract \
		ECO_LIBS='$$(SLOW_LIB_FILES)' ECO_ODB=$(LATE_TOP)/6_1_fill.odb ECO_SPEF=$(LATE_TOP)/eco/late.spef)
	$(call late_slew_pass,,2)
	$(call late_slew_pass,2,3)
	$(call late_orfs,dunlin_fec,$(LATE_PARTITIONS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/late_change_trial.tcl RUN_LOG_NAME_STEM=6_0_late_trial \
		TRIAL_ODB=$(LATE_TOP)/6_1_fill.odb TRIAL_SPEF=$(LATE_TOP)/eco/late.spef TRIAL_SDC=$(LATE_SDC))
	$(call late_orfs,dunlin_fec,$(LATE_PARTITIONS) do-6_report do-gds)

# Reports
# Each level's cells and clock tree are dumped from the base and the revision,
# the clock arrivals written at SS, TT and FF in a session each, and both
# compared in LEVEL/late_report.txt, against the share of cells that the level
# may disturb (10% at the top, 1% in a partition).
define late_report_rules
.PHONY: eco-late-report-$(1)
eco-late-report-$(1):
	mkdir -p $(BUILD_DIR)/$(1)/late_report
	set -e; for revision in base late; do \
	  if [ $$$$revision = base ]; then folder=$(call late_base,$(1)); else folder=$(call late_results,$(1)); fi; \
	  $(call late_orfs,$(1),$(2) run RUN_SCRIPT=$(LATE_DIR)/late_dump.tcl RUN_LOG_NAME_STEM=late_dump_$$$$revision \
	    DUMP_ODB=$$$$folder/6_final.odb DUMP_OUT=$(BUILD_DIR)/$(1)/late_report/$$$$revision.dump); \
	  for corner in SS TT FF; do \
	    $(call late_orfs,$(1),$(2) run RUN_SCRIPT=$(LATE_DIR)/clock_timing.tcl RUN_LOG_NAME_STEM=late_clock_$$$${revision}_$$$$corner \
	      CLOCK_CORNER=$$$$corner CLOCK_ODB=$$$$folder/6_final.odb CLOCK_SPEF=$$$$folder/6_final.spef \
	      CLOCK_OUT=$(BUILD_DIR)/$(1)/late_report/$$$${revision}_$$$$corner.txt); \
	  done; \
	done
	python3 $(LATE_DIR)/late_report.py --level $(1) --folder $(BUILD_DIR)/$(1)/late_report \
	  --base-def $(call late_base,$(1))/6_final.def --late-def $(call late_results,$(1))/6_final.def \
	  --limit $(3) --out $(BUILD_DIR)/$(1)/late_report.txt
endef
$(eval $(call late_report_rules,fec_slice,,0.01))
$(eval $(call late_report_rules,fec_seq,,0.01))
$(eval $(call late_report_rules,dunlin_fec,$(LATE_PARTITIONS) LEVEL_SDC=$(LATE_SDC),0.10))
