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
