# ==============================================================================
# floorplan.tcl : notch record and keep-outs of the nsu floorplan
# ==============================================================================
source $::env(NSU_FLOW_DIR)/setup.tcl

nsu::store_notch
lassign [nsu::die] die_x0 die_y0 die_x1 die_y1 die_xn die_yn
puts [format "nsu notch: die corner (%.3f, %.3f), core corner (%.3f, %.3f)" \
  $die_xn $die_yn {*}[lrange [nsu::core] 4 5]]

# ------------------------------------------------------------------------------
# Notch keep-outs
# ------------------------------------------------------------------------------
# The placer and the router see the die's bounding box, so the notch is
# blocked for both. The blockages stop at the notch edges, where its pins sit.
set block [ord::get_db_block]
set notch [list [nsu::dbu $die_xn] [nsu::dbu $die_yn] [nsu::dbu $die_x1] [nsu::dbu $die_y1]]
odb::dbBlockage_create $block {*}$notch
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch
  }
}

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------
source $::env(NSU_FLOW_DIR)/scan.tcl
nsu::scan_swap
