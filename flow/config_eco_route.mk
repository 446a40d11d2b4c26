# ==============================================================================
# config_eco_route.mk : settings read only by the ECO's route stage
# ==============================================================================
# Kept apart from config_eco.mk, whose content is an input of the patch's
# timing stage, so that a change here redoes the route and not the timing.

# Last iteration of the first pass, over the die (the router counts from 0).
# The router's later iterations rip up every net in a tile with a marker,
# the untouched nets too, and the start's own markers lie all over the die:
# in run E1 three tries of a first pass with repair iterations stopped on
# DRT-1231 at untouched pins far from the patch, and passes of iteration 0
# alone over the markers' nets went from 2,912 markers to 10,977 (eco_1_1
# record). The first pass therefore ends after iteration 0, and the later
# passes repair windows.
export NSU_ECO_ROUTE_END_ITER = 0
# Passes at most, the first included.
export NSU_ECO_ROUTE_PASSES   = 10
# Repair passes: each takes the square window of this size (um), on a grid of
# this step, that holds the most markers left, and runs the router's own
# iterations in it up to the last iteration given.
export NSU_ECO_REPAIR_WINDOW   = 100
export NSU_ECO_REPAIR_STEP     = 20
export NSU_ECO_REPAIR_END_ITER = 30
