# ==============================================================================
# config_floorplan.mk : floorplan settings of nsu
# ==============================================================================
# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
export NSU_UTILIZATION = 0.54
export NSU_ASPECT      = 1.5
export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS     = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO   = 2 2
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2
export PDN_TCL            = $(FLOW_DIR)/pdn.tcl
