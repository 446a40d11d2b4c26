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
# The setup and hold misses that routing leaves are mended before the final
# report (eco.tcl), by threshold voltage in place (NSU_ECO_STRUCTURAL = 0): a
# cell goes one flavour faster (R to L, L to SL) or slower, so no cell is
# added, moved or resized and no net is routed again. Setup misses and
# endpoints within NSU_ECO_VT_MARGIN ps of one get faster cells, except cells
# whose output carries a hold path with less than NSU_ECO_VT_HOLD_GUARD ps of
# slack; the resets are bounded to NSU_ECO_RESET_BOUND ps there, a margin
# under the constraints' 1.25 ns. The finish stage erases the variables of
# the other stages, so these have names of their own.
#
# The structural mode (clock repeaters, repair_design, port register moves
# and hold buffers) stays off: after it the detailed router reworks the whole
# block, at about 25 minutes and 41 GB an iteration at 13 threads, and stops
# on pins without access points (runs/f13_eco.rst, runs/f14_route.rst). The
# clock round and the bulk of hold repair run at the global route stage.
export POST_DENSITY_FILL_TCL  = $(FLOW_DIR)/eco.tcl
export NSU_ECO_REPAIR         = 1
export NSU_ECO_STRUCTURAL     = 0
export NSU_ECO_VT_MARGIN      = 10
export NSU_ECO_VT_HOLD_GUARD  = 25
# Hold in the same mode: cells on hold paths under NSU_ECO_VT_HOLD_MARGIN ps
# go one step slower in place (SL to L, L to R), registers and clock cells
# aside, where NSU_ECO_VT_SETUP_GUARD ps of setup slack stay; the setup
# swaps then run once more. Hold misses whose cells are all at their slowest
# flavour take their launching register one step slower.
export NSU_ECO_VT_HOLD_MARGIN = 5
export NSU_ECO_VT_SETUP_GUARD = 60
# Port registers over NSU_ECO_VT_PORT_SKEW ps late against the mean at the
# slow corner alone get their clock's driving buffer one step faster in place
# (the specification allows 62.5 ps).
export NSU_ECO_VT_PORT_SKEW   = 55
# The clock round runs at the global route stage (grt_pre.tcl), so the
# routed ECO leaves it out.
export NSU_ECO_CLOCK_ROUND    = 0
export NSU_ECO_CLOCK_SLEW     = 54
export NSU_ECO_CLOCK_BUFFER   = BUFx12_ASAP7_75t_L
export NSU_ECO_CLOCK_REACH    = 15
export NSU_ECO_SLEW_MARGIN    = 10
# Port registers later than this at the slow corner take the clock one buffer
# level higher (eco.tcl); the specification allows 62.5 ps.
export NSU_ECO_PORT_SKEW      = 45
export NSU_ECO_PLACEMENT_RC   = 0
export NSU_ECO_SETUP          = 1
export NSU_ECO_VT_ROUNDS      = 12
export NSU_ECO_VT_PATHS       = 2000
export NSU_ECO_HOLD_MARGIN    = 10
export NSU_ECO_RESET_BOUND    = 1050
export NSU_ECO_ANTENNA_ROUNDS = 5
# Pins that lost their access points in the ECO's detailed route (DRT-1231)
# in runs F12, F13 and F14, though their nets were not touched: their nets are
# routed again with the changed nets of each round (eco.tcl).
export NSU_ECO_REROUTE_PINS   = u_core_link.u_list_manager.id\[35\]$$_SDFF_PP0_/SE \
  u_core_link.u_hazard_table.new_cell\[49\]$$_SDFF_PP0_/SE \
  u_core_list.u_candidates.store\[1745\]$$_DFF_P_/SE \
  cfg_lo_y\[9\]$$_SDFF_PP0_/SI
# Last, the misses of sessions that read one corner alone, as sign-off does
# (eco_alone.tcl): hold at the fast corner under NSU_ECO_ALONE_HOLD_MARGIN ps,
# and setup at the slow corner under NSU_ECO_ALONE_SETUP_MARGIN ps, once with
# the flow's constraints and once with the scan ports timed to fab_clk as in
# the functional mode (the flow's constraints cut them from fab_clk). Their
# cells go one step slower or faster in place; a swap stands only where the
# paths through the cell keep NSU_ECO_ALONE_GUARD ps of slack of the other
# kind in the main session. At most NSU_ECO_ALONE_ROUNDS rounds.
export NSU_ECO_ALONE_ROUNDS        = 4
export NSU_ECO_ALONE_HOLD_MARGIN   = 3
export NSU_ECO_ALONE_SETUP_MARGIN  = 5
export NSU_ECO_ALONE_GUARD         = 10
export NSU_ECO_FLOW_SDC            = $(ROOT_DIR)/constraints/nsu_flow.sdc
export NSU_ECO_FUNC_SDC            = $(ROOT_DIR)/constraints/nsu_func.sdc
export NSU_FILL_CELLS         = $(FILL_CELLS)
