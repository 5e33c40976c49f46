# Encoder slice targets

$(eval $(call level_rules,fec_slice))
