# Hand-off views, written inside the flow

include $(HANDOFF_CONFIG)

HANDOFF_NAME = $(DESIGN_NAME)
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODE_NAMES = $(foreach pair,$(HANDOFF_MODES),$(firstword $(subst =, ,$(pair))))
HANDOFF_COMMA = ,
mode_sdc = $(subst $(HANDOFF_COMMA), ,$(patsubst $(1)=%,%,$(filter $(1)=%,$(HANDOFF_MODES))))

# Libraries of one corner
# Each macro is read from the sign-off configuration's view of that corner, in
# place of the flow's slow partition views. The SRAM has a typical view alone,
# which serves every corner as in the flow.
CORNER_LIBS_SS = $(WC_NLDM_LIB_FILES)
CORNER_LIBS_TT = $(TC_NLDM_LIB_FILES)
CORNER_LIBS_FF = $(BC_NLDM_LIB_FILES)
view_libs = $(CORNER_LIBS_$(1)) $(HANDOFF_MACRO_LIBS_$(1)) $(filter-out %_SS.lib,$(ADDITIONAL_LIBS))

HANDOFF_LIBERTY = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(HANDOFF_NAME)_$(corner).lib)
HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODE_NAMES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(HANDOFF_NAME)_$(mode)_$(corner).sdc))
HANDOFF_COPIES = $(addprefix $(HANDOFF_OUT)/$(HANDOFF_NAME),.gds .v .spef)
HANDOFF_VIEWS = $(HANDOFF_OUT)/$(HANDOFF_NAME).lef $(HANDOFF_LIBERTY) \
	$(HANDOFF_LIBERTY:.lib=.insertion) $(HANDOFF_SDC) $(HANDOFF_COPIES)

# The finished database is read, never made: none of its files is a
# prerequisite here, so that no flow rule can start on it.
.PHONY: handoff-views
handoff-views: $(HANDOFF_OUT)/manifest.txt

# Layout, netlist and parasitics, as they are
$(HANDOFF_OUT)/$(HANDOFF_NAME).gds:
	cp $(RESULTS_DIR)/6_final.gds $@
$(HANDOFF_OUT)/$(HANDOFF_NAME).v:
	cp $(RESULTS_DIR)/6_final.v $@
$(HANDOFF_OUT)/$(HANDOFF_NAME).spef:
	cp $(RESULTS_DIR)/6_final.spef $@

# Timing view of one corner, in a session of its own
# With several corners loaded the fast view would get the slow clock-to-output
# and hide hold at the next level. The SS session writes the abstract too.
$(HANDOFF_OUT)/$(HANDOFF_NAME)_%.lib:
	@echo "handoff: $(HANDOFF_NAME) timing view at $*"
	TIMING_VIEW=1 VIEW_CORNER=$* VIEW_LIBS="$(call view_libs,$*)" VIEW_DIR=$(HANDOFF_OUT) LEVEL_SDC=$(HANDOFF_VIEW_SDC) \
	  $(OPENROAD_CMD) -no_splash $(HANDOFF_SCRIPTS)/handoff_view.tcl > $(HANDOFF_OUT)/work/view_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_OUT)/work/view_$*.log; exit 1; }
$(HANDOFF_OUT)/$(HANDOFF_NAME)_%.insertion: $(HANDOFF_OUT)/$(HANDOFF_NAME)_%.lib ;
$(HANDOFF_OUT)/$(HANDOFF_NAME).lef: $(HANDOFF_OUT)/$(HANDOFF_NAME)_SS.lib ;

# Clock gate without its arc condition, for the constraint sessions
# The gate's arc to GCLK counts only when ENA or SE is high, which OpenSTA
# reads as no clock at all once the shift mode holds SE at 1. The registers
# behind the gates then drop out of the mean clock arrival, and the port
# budgets would refer to another register than sign-off's. The copies drop
# the condition, as the flat timing check does.
HANDOFF_LIB_COPIES = $(HANDOFF_OUT)/work/lib
sdc_libs = $(foreach lib,$(call view_libs,$(1)),$(if $(findstring _SEQ_,$(notdir $(lib))),$(HANDOFF_LIB_COPIES)/$(notdir $(lib)),$(lib)))
$(HANDOFF_LIB_COPIES)/%.lib:
	mkdir -p $(dir $@)
	sed 's/when : "(ENA) + (!ENA \* SE)";//' $(LIB_DIR)/$*.lib > $@

# Constraints of one mode at one corner, as sign-off reads them
# Port budgets refer to the register nearest the mean clock arrival, which
# differs by corner, so each corner gets its own file. The session runs
# without the flow's SCAN_EN_FREE and TIMING_VIEW.
define handoff_sdc_rule
$(HANDOFF_OUT)/$(HANDOFF_NAME)_$(1)_$(2).sdc: $$(filter $(HANDOFF_LIB_COPIES)/%,$$(call sdc_libs,$(2)))
	@echo "handoff: $(HANDOFF_NAME) constraints of mode $(1) at $(2)"
	env -u SCAN_EN_FREE -u TIMING_VIEW VIEW_LIBS="$$(call sdc_libs,$(2))" MODE_SDC="$$(call mode_sdc,$(1))" SDC_OUT=$$@ \
	  $$(OPENROAD_CMD) -no_splash $(HANDOFF_SCRIPTS)/handoff_sdc.tcl > $(HANDOFF_OUT)/work/sdc_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_OUT)/work/sdc_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODE_NAMES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rule,$(mode),$(corner)))))

# Manifest, with each view's size and checksum
$(HANDOFF_OUT)/manifest.txt: $(HANDOFF_VIEWS)
	@echo "handoff: $(HANDOFF_NAME) manifest"
	{ echo "Hand-off views of $(HANDOFF_NAME), revision $(HANDOFF_REVISION)"; \
	  echo "Written by make handoff-$(HANDOFF_NAME) (flow/common/handoff.mk) from $(RESULTS_DIR)"; \
	  echo "One SPEF: the ASAP7 kit has one RC extraction set, which serves the SS, TT and FF views alike."; \
	  echo "Each Liberty view is written in a session of its own, without port drivers."; \
	  echo "NAME_CORNER.insertion holds the mean clock arrival at the level's registers from its clk pin, in ps."; \
	  echo "NAME_MODE_CORNER.sdc holds the mode's constraints as sign-off reads them at that corner."; \
	  echo; \
	  printf "%-32s %12s  %s\n" file bytes md5; \
	  for view in $(notdir $(HANDOFF_VIEWS)); do \
	    printf "%-32s %12s  %s\n" $$view $$(stat -c %s $(HANDOFF_OUT)/$$view) $$(md5sum < $(HANDOFF_OUT)/$$view | cut -d' ' -f1); \
	  done; } > $@.tmp
	mv $@.tmp $@
	cat $@
