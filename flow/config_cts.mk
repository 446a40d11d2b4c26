# ==============================================================================
# config_cts.mk : clock tree settings of nsu
# ==============================================================================
# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# One LVT BUFx12 tree estimated on M5, clusters of at most 20 sinks within
# 40 um for the 60 ps clock slew of sign-off. The tree builder balances the
# branches of the 332 clock gates by delay buffers of its own. Repair waits
# for POST_CTS_TCL, which reads the port budgets against the built tree.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_size 20 -sink_clustering_max_diameter 40

# Hold margin covers the few ps between the flow's parasitics and sign-off's
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 10
