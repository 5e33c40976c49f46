# Encoder slice targets

ECO_LEVELS += fec_slice
$(eval $(call level_rules,fec_slice))
