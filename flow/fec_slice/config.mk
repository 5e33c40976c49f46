# Encoder slice

export DESIGN_NAME = fec_slice
LEVEL_DESIGN = designs/fec_slice.json

# SRAM banks
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Tall core of the plan (about 60 x 190 um), with both SRAM stacks along its sides
# Sized at 50%, the low end of the specification's 52% +-2 points: at 52% the
# north band could not hold the input registers' hold buffers (DPL-0036).
export LEVEL_ASPECT = 3.17
export LEVEL_UTILIZATION = 0.50

# Rows up to 1.08 um (four rows) from the SRAMs' ends, in place of 2 um, for
# the north band's registers
export MACRO_ROWS_HALO_Y = 1.08

# Routing M2 to M5, supply pins on M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

include $(dir $(lastword $(MAKEFILE_LIST)))../common/config.mk
