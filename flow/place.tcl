# ==============================================================================
# place.tcl : supply connections of cells added in placement
# ==============================================================================
# Port and repair buffers come after the grid, so they are joined to it here.
global_connect
