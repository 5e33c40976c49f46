# Sequencer targets

$(eval $(call level_rules,fec_seq))
