# ==============================================================================
# final_pre.tcl : upper grid layer resistance for the final reports
# ==============================================================================
source $::env(NSU_FLOW_DIR)/setup.tcl

nsu::upper_layer_rc
