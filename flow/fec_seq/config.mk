# Sequencer

export DESIGN_NAME = fec_seq
LEVEL_DESIGN = designs/fec_seq.json

# Core of the plan, about 60 x 80 um
export LEVEL_ASPECT = 1.33

# Routing M2 to M6, supply pins on M6
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

include $(dir $(lastword $(MAKEFILE_LIST)))../common/config.mk
