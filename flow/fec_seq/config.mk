# Sequencer

export DESIGN_NAME = fec_seq
LEVEL_DESIGN = designs/fec_seq.json

# Core of the plan, about 60 x 80 um
export LEVEL_ASPECT = 1.33

# Routing M2 to M6, supply pins on M6
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

include $(dir $(lastword $(MAKEFILE_LIST)))../common/config.mk

# Repair hold to 15 ps, over the shared 10 ps
# With both corners in one session the flow read the fast corner's hold about
# 6 ps better than sign-off, which left 3.9 ps on the mem_word inputs at 10 ps
# (run seq_pins). The block keeps 4 ps or more for flat timing at the top.
export HOLD_SLACK_MARGIN = 15

# Repair slew to 10% under the limit
# With the larger hold margin, two select nets of about 90 sinks each reached
# 332 ps at the fast corner against the 320 ps limit (308 ps in run seq_pins,
# 332 ps in run seq_pins_hold15).
export SLEW_MARGIN = 10
