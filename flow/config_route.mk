# ==============================================================================
# config_route.mk : routing settings of nsu
# ==============================================================================
# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/grt_pre.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ------------------------------------------------------------------------------
# Clock round and hold repair at global route (grt_pre.tcl)
# ------------------------------------------------------------------------------
# Clock pins over NSU_GRT_CLOCK_SLEW ps at the typical corner (10% under the
# specification's 60 ps) get their leaf driver moved to the centre of its
# sinks, where it stands over NSU_GRT_CLOCK_REACH um from it, or else a
# repeater; port registers over NSU_GRT_PORT_SKEW ps late against the mean
# clock arrival at the slow corner (the specification allows 62.5 ps) take the
# clock one buffer level higher. The values are those that took F13's global
# route from 298 clock pins over 60 ps to 0, and its worst port register from
# +57.1 to +43.8 ps (runs/f13_eco.rst). Hold is repaired with the tree stage's
# margin.
export NSU_GRT_CLOCK_SLEW   = 54
export NSU_GRT_CLOCK_REACH  = 15
export NSU_GRT_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export NSU_GRT_PORT_SKEW    = 45
export NSU_GRT_HOLD_MARGIN  = 10
