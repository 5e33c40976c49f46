# Encoder slice

export DESIGN_NAME = fec_slice
LEVEL_DESIGN = designs/fec_slice.json

# SRAM banks
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Tall core of the plan (about 60 x 190 um), with both SRAM stacks along its sides
export LEVEL_ASPECT = 3.17

# Routing M2 to M5, supply pins on M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

include $(dir $(lastword $(MAKEFILE_LIST)))../common/config.mk
