# ==============================================================================
# c102.sed : control mutant, owner_valid stuck at 1 in chase_allowed
# ==============================================================================
4s/^module nsu_link_arbiter$/module nsu_link_arbiter_mutant/
209s/= owner_valid\[b\] & walk_room/= 1'b1 \& walk_room/
