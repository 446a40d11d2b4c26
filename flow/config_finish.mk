# ==============================================================================
# config_finish.mk : finishing settings of nsu
# ==============================================================================
# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------
# Sign-off computes the drop from the bump pads, so the flow's own analysis
# over every top strap is left out.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl
export PWR_NETS_VOLTAGES    =
export GND_NETS_VOLTAGES    =

# ------------------------------------------------------------------------------
# ECO on the routed database
# ------------------------------------------------------------------------------
# Hold misses that routing leaves are mended before the final report
# (eco.tcl), with the tree stage's hold margin in ps. The finish stage erases
# the variables of the other stages, so these have names of their own.
# The repair is off: in run F8 it stopped with RSZ-0074 on the routed
# database (eco.tcl), so the stage only extracts and reports.
export POST_DENSITY_FILL_TCL  = $(FLOW_DIR)/eco.tcl
export NSU_ECO_REPAIR         = 0
export NSU_ECO_HOLD_MARGIN    = 10
export NSU_ECO_ANTENNA_ROUNDS = 5
export NSU_FILL_CELLS         = $(FILL_CELLS)
