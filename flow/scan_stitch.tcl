# ==============================================================================
# scan_stitch.tcl : scan groups and chains after global placement
# ==============================================================================
source $::env(NSU_FLOW_DIR)/scan.tcl

set shares [nsu::balance_groups]
nsu::stitch_chains $shares
write_verilog $::env(RESULTS_DIR)/nsu_scan.v

# Port and repair buffers come after the grid, so they are joined to it here.
global_connect
