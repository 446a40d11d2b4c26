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
# Clock slew, data slew, setup and hold misses that routing leaves are mended
# before the final report (eco.tcl): clock repeaters where a clock pin's slew
# is over NSU_ECO_CLOCK_SLEW ps, repair_design with a slew and capacitance
# margin in percent, setup by faster threshold voltages with the resets bounded to
# NSU_ECO_RESET_BOUND ps (a margin under the constraints' 1.25 ns),
# and hold with the tree stage's margin in ps. The finish stage erases the
# variables of the other stages, so these have names of their own.
export POST_DENSITY_FILL_TCL  = $(FLOW_DIR)/eco.tcl
# The repair is off. In run F9 (F8's routed database) it left no setup and no
# hold violator at the flow's reading in 110 s, but the detailed router then
# counted 1.6 million violations at 30% of its first pass with 41 GB in use,
# with or without the guides of the unchanged nets, and was stopped; see
# runs/f9_eco.rst. With the repair off, the stage extracts and reports.
export NSU_ECO_REPAIR         = 0
export NSU_ECO_CLOCK_SLEW     = 250
export NSU_ECO_CLOCK_BUFFER   = BUFx12_ASAP7_75t_L
export NSU_ECO_SLEW_MARGIN    = 10
export NSU_ECO_PLACEMENT_RC   = 0
export NSU_ECO_SETUP          = 1
export NSU_ECO_VT_ROUNDS      = 12
export NSU_ECO_VT_PATHS       = 2000
export NSU_ECO_HOLD_MARGIN    = 10
export NSU_ECO_RESET_BOUND    = 1050
export NSU_ECO_ANTENNA_ROUNDS = 5
export NSU_ECO_ROUTE_ATTEMPTS = 4
export NSU_FILL_CELLS         = $(FILL_CELLS)
