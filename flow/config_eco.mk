# ==============================================================================
# config_eco.mk : settings of the release 1.1 ECO stages
# ==============================================================================
# ------------------------------------------------------------------------------
# Timing of the patch
# ------------------------------------------------------------------------------
# The patch's cells are sized to this margin over zero at the slow corner, on
# the start's extraction and the placement estimate of the new nets.
export NSU_ECO_PATCH_REPAIR       = 1
export NSU_ECO_PATCH_SETUP_MARGIN = 20
# Hold margin at the fast corner for the delay cells on the patch's nets:
# the new nets are read from the placement estimate, and release 1.0 saw hold
# fall by up to 32.7 ps from estimate to extraction behind slow tree branches
# (run F14); the new registers sit on leaves of the start's extracted tree.
export NSU_ECO_PATCH_HOLD_MARGIN  = 15
# Rounds of one buffer per endpoint, the buffer, and the setup slack that an
# endpoint must keep at SS to take one (a BUFx2 costs about 25 ps there).
export NSU_ECO_PATCH_HOLD_ROUNDS  = 6
export NSU_ECO_HOLD_BUFFER        = BUFx2_ASAP7_75t_R
export NSU_ECO_HOLD_SETUP_ROOM    = 60

# ------------------------------------------------------------------------------
# Route of the patch
# ------------------------------------------------------------------------------
# Margin around the patch's guides of the window that the router works in,
# in um, and rounds of antenna repair.
export NSU_ECO_ROUTE_MARGIN   = 5
export NSU_ECO_ANTENNA_ROUNDS = 5
