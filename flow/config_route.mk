# ==============================================================================
# config_route.mk : routing settings of nsu
# ==============================================================================
# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/grt_pre.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
