# ==============================================================================
# config_place.mk : placement and scan settings of nsu
# ==============================================================================
# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export PLACE_DENSITY         = 0.65
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL       = $(FLOW_DIR)/place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place.tcl
