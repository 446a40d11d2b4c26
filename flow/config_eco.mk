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

# ------------------------------------------------------------------------------
# Route of the patch
# ------------------------------------------------------------------------------
# Margin around the patch's guides of the window that the router works in,
# in um, and rounds of antenna repair.
export NSU_ECO_ROUTE_MARGIN   = 5
export NSU_ECO_ANTENNA_ROUNDS = 5
