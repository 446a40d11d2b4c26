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
# is over NSU_ECO_CLOCK_SLEW ps at the typical corner (10% under the
# specification's 60 ps there, read in a session of its own with the typical
# Liberty, eco_clock_slew.tcl; a leaf driver over NSU_ECO_CLOCK_REACH um from
# the centre of its sinks moves there instead), repair_design with a slew and capacitance
# margin in percent, setup by faster threshold voltages with the resets bounded to
# NSU_ECO_RESET_BOUND ps (a margin under the constraints' 1.25 ns),
# and hold with the tree stage's margin in ps. The finish stage erases the
# variables of the other stages, so these have names of their own.
export POST_DENSITY_FILL_TCL  = $(FLOW_DIR)/eco.tcl
# In run F9 (F8's routed database) the repair met every endpoint at the flow's
# reading, but the detailed router counted 1.6 million violations: the new
# cells' supplies were connected after the route, and the extraction ran in
# the same session (runs/f9_eco.rst). Both are mended. In run F13 the router,
# given only the changed nets' guides, still worked the whole block: 25
# minutes an iteration at 13 threads (41 GB), 4,318 violations after the first
# iteration of the clock round and 2,158 after the second, and in the third it
# stopped on DRT-1231 at two pins not listed before (runs/f13_eco.rst). Since
# run F14 the clock round and most hold repair run at the global route stage,
# and this stage's data round was left with the residue: on F14's routed
# database 56 hold misses (worst -31.2 ps), 1 setup miss (-2.2 ps), 13 data
# pins over the slew limit and the departure data registers +69.5 ps late.
# It repaired them at the flow's reading with 204 hold buffers, 10 slew
# buffers, 8 faster cells and one clock gate moved a level up, but its
# detailed route stopped on DRT-1231 at two more pins in the first try, and
# in the second it worked the whole block again: 3,162 violations after the
# first iteration (28.8 min at 13 threads, 41.6 GB), and it was stopped in
# the second to keep the session's sign-off run (runs/f14_route.rst). The
# Since run F15 the repair is on in threshold-voltage mode only
# (NSU_ECO_STRUCTURAL = 0): no port move, no repair_design and no hold
# buffer, so no cell is added, moved or resized and no net is routed again;
# setup misses and endpoints within NSU_ECO_VT_MARGIN ps of one get faster
# cells in place (R to L, L to SL), except cells whose output carries a hold
# path with less than NSU_ECO_VT_HOLD_GUARD ps of slack. On F14's final
# database (probe) this took setup from -2.2 to +22.5 ps with 8 cells and
# left hold as it was.
export NSU_ECO_REPAIR         = 1
export NSU_ECO_STRUCTURAL     = 0
export NSU_ECO_VT_MARGIN      = 10
export NSU_ECO_VT_HOLD_GUARD  = 25
# Hold in the same mode: cells on hold paths under NSU_ECO_VT_HOLD_MARGIN ps
# go one step slower in place (SL to L, L to R), registers and clock cells
# aside, where NSU_ECO_VT_SETUP_GUARD ps of setup slack stay; the setup
# swaps then run once more. On F14's final database (probe) this took the
# hold violators at the flow's reading from 56 to 45 with 68 cells; the worst,
# the scan hop whose path holds only RVT buffers, stayed at -31.2 ps.
export NSU_ECO_VT_HOLD_MARGIN = 5
export NSU_ECO_VT_SETUP_GUARD = 60
# Port registers over NSU_ECO_VT_PORT_SKEW ps late against the mean at the
# slow corner alone get their clock's driving buffer one step faster in place
# (the specification allows 62.5 ps).
export NSU_ECO_VT_PORT_SKEW   = 55
# The clock round runs at the global route stage since run F14 (grt_pre.tcl),
# so the routed ECO leaves it out.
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
