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
# The builder keeps its cells off the notch's placement blockage only when
# asked. On F10's placed database 119 clock cells stood in the notch straight
# after the builder, 86 with -obstruction_aware, and 2 once the clock gates
# with sinks on both arms were copied (cts_pre.tcl).
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_size 20 -sink_clustering_max_diameter 40 -obstruction_aware

# Hold is repaired here with a margin for what global routing takes off. On
# run F8's 428 endpoints that were within 100 ps at both stages, hold fell by
# 8.5 ps at the median and 14.7 ps at three quarters from the tree stage to
# global route. A 20 ps margin (run F10a) brought 12,043 endpoints into repair,
# nearly every scan hop, for 14,128 hold buffers and 107 endpoints left, so
# the margin stays at 10 ps, just above the median. The rest of F8's 1,448
# misses at global route came from clock nets that the tree left across the
# notch, which this stage now keeps in the L.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 10

# The four group gates take a stronger clock gate than the RTL's ICGx1
# (cts_pre.tcl).
export NSU_GROUP_GATE ?= ICGx4_ASAP7_75t_R
