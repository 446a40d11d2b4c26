# ==============================================================================
# config_place.mk : placement and scan settings of nsu
# ==============================================================================
# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# The cells take about 45% of the area that the macros and their channels
# leave free. At 0.65 they gathered in one region around the centre of the L,
# and detailed routing of run F4 met 46,749 markers there after its first pass.
# At 0.52 they cover the whole core, for 24 ps of setup at placement.
export PLACE_DENSITY         = 0.52
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL       = $(FLOW_DIR)/place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place.tcl

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------
# Repair aims a fifth under the slew and capacitance limits. Run F8 met them
# at global route, yet its routed database broke the 0.32 ns slew limit at SS
# on 281 data pins of long nets around the inner corner, under sign-off's
# parasitics and 5% OCV.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20
