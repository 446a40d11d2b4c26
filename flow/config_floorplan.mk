# ==============================================================================
# config_floorplan.mk : floorplan settings of nsu
# ==============================================================================
# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
export NSU_UTILIZATION = 0.54
export NSU_ASPECT      = 1.5

# Frozen outline: the core that 54% gives from the area of the frozen netlist
# with its scan flops (specification, section 12.1). The scripts still compute
# the outline from the area when this is left empty.
export NSU_CORE_SIZE   = 278.532 185.220
export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS     = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO   = 2 2
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2
export PDN_TCL            = $(FLOW_DIR)/pdn.tcl
