# ==============================================================================
# m102.sed : sign-off mutant 102, init_active stuck at 0 in chase_allowed
# ==============================================================================
4s/^module nsu_link_arbiter$/module nsu_link_arbiter_mutant/
209s/ & ~bist_sel & ~init_active;/ \& ~bist_sel \& ~1'b0;/
