# Encoder slice targets

ECO_LEVELS += fec_slice
$(eval $(call level_rules,fec_slice))

# ECO rounds alone, on the routed slice
.PHONY: eco-fec_slice
eco-fec_slice:
	$(call orfs,fec_slice,route level-eco)
