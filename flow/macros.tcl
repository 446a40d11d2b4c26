# ==============================================================================
# macros.tcl : SRAM placement of nsu from the data flow
# ==============================================================================
source $::env(NSU_FLOW_DIR)/setup.tcl

lassign [nsu::core] x0 y0 x1 y1 xn yn

# Every macro has its pins on the west side in R0. A bank in MY faces east.
# place_macro snaps each macro so that its pins fall on the routing tracks. A
# macro that would then cross the north edge or the notch is moved down by one
# snap step.
proc nsu::place {inst x y orient} {
  lassign [nsu::core] x0 y0 x1 y1 xn yn
  set name [$inst getName]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set box [$inst getBBox]
  set ceiling [expr {[nsu::um [$box xMax]] > $xn ? $yn : $y1}]
  if {[nsu::um [$box yMax]] > $ceiling + 1e-6} {
    set y [expr {$y - ([nsu::um [$box yMax]] - $ceiling) - 0.048}]
    $inst setPlacementStatus UNPLACED
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    set box [$inst getBBox]
  }
  set placed [list [nsu::um [$box xMin]] [nsu::um [$box yMin]] [nsu::um [$box xMax]] [nsu::um [$box yMax]]]
  puts [format "nsu macro %-16s %-3s at (%8.3f, %8.3f) to (%8.3f, %8.3f)" $name $orient {*}$placed]
  return $placed
}

lassign [nsu::master_size fakeram_256x128] list_width list_height
lassign [nsu::master_size fakeram7_128x64] pos_width pos_height
lassign [nsu::master_size fakeram_256x64] link_width link_height
lassign [nsu::master_size fakeram7_256x32] head_width head_height

# ------------------------------------------------------------------------------
# List banks
# ------------------------------------------------------------------------------
# Four banks stand under the west arm, 10 um above the south edge so that the
# list port's output stage and the lst_ pins fit below them. Q0 and Q2 face
# one channel (bits 127:0 of either pair), Q1 and Q3 the next (bits 255:128).
# Backs of neighbouring banks stand 1 um apart, since place_macro snaps each to
# the track grid.
set list_y [expr {$y0 + $nsu::list_lift}]
set channel $nsu::list_channel
set east [lindex [nsu::place [nsu::macros u_list0.*] $x0 $list_y MY] 2]
set east [lindex [nsu::place [nsu::macros u_list2.*] [expr {$east + $channel}] $list_y R0] 2]
set east [lindex [nsu::place [nsu::macros u_list1.*] [expr {$east + 1.0}] $list_y MY] 2]
set list_east [lindex [nsu::place [nsu::macros u_list3.*] [expr {$east + $channel}] $list_y R0] 2]

# ------------------------------------------------------------------------------
# Position banks
# ------------------------------------------------------------------------------
# Two columns of two in the northwest corner, flush with the west and north
# edges, facing the front end between them.
set pos_x [expr {$x0 + $pos_width + $nsu::pos_channel}]
set top [expr {$y1 - $pos_height}]
set low [expr {[lindex [nsu::place [nsu::macros u_pos1.*] $x0 $top MY] 1] - 1.0 - $pos_height}]
nsu::place [nsu::macros u_pos0.*] $x0 $low MY
nsu::place [nsu::macros u_pos3.*] $pos_x $top R0
nsu::place [nsu::macros u_pos2.*] $pos_x $low R0

# ------------------------------------------------------------------------------
# Link and head banks
# ------------------------------------------------------------------------------
# L0 and L1 face one channel centred on the inner corner's x, where the
# walkers and the arbiter sit, with their tops flush with the notch edge. H
# stands on L0 in the west arm and faces the upper part of the same channel,
# which keeps it 10 um from the notch.
set half [expr {$nsu::link_channel / 2.0}]
set link_y [expr {$yn - $link_height}]
set link0 [nsu::place [nsu::macros u_link0.*] [expr {$xn - $half - $link_width}] $link_y MY]
nsu::place [nsu::macros u_link1.*] [expr {$xn + $half}] $link_y R0
nsu::place [nsu::macros u_head.*] [expr {[lindex $link0 2] - $head_width}] [expr {[lindex $link0 3] + 1.0}] MY
set link0_x [lindex $link0 0]

if {$link0_x < $list_east + 2.0} {
  error [format "nsu macros: L0 at x %.2f overlaps the list banks, which end at %.2f" \
    $link0_x $list_east]
}
if {$low < $yn + $head_height + 2 * $nsu::macro_halo && $pos_x + $pos_width > $link0_x} {
  error "nsu macros: the position banks overlap the head bank"
}
