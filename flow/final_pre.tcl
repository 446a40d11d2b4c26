# ==============================================================================
# final_pre.tcl : upper grid layer resistance for the final reports
# ==============================================================================
source $::env(NSU_FLOW_DIR)/setup.tcl

nsu::upper_layer_rc

# The final report deletes every routing obstruction before it writes the
# DEF, and stops with ODB-1111 on the ones that OpenDB reserves over the
# notch of the rectilinear die (30 of them, one a layer). The DEF's die area
# is the L itself, so they are handed over as plain obstructions.
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[$obstruction isSystemReserved]} {
    $obstruction setIsSystemReserved 0
  }
}
