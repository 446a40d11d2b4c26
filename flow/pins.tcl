# ==============================================================================
# pins.tcl : nsu pins by edge, in bus order
# ==============================================================================
source $::env(NSU_FLOW_DIR)/setup.tcl

lassign [nsu::die] die_x0 die_y0 die_x1 die_y1 die_xn die_yn
lassign [nsu::core] x0 y0 x1 y1 xn yn

# Pins alternate between two layers, so that neighbours may sit one track
# apart on each. Vertical edges take M4 and M6, horizontal edges M5 and M7.
# Offsets and pitches are those of the platform's tracks.
array set nsu::track {
  M4 {0.012 0.048 0.024}
  M5 {0.012 0.048 0.024}
  M6 {0.016 0.064 0.032}
  M7 {0.016 0.064 0.032}
}

# Spread ports evenly from one point to another along an edge. The edge is
# x = position for west and notch_west, y = position for south, north and
# notch_south.
proc nsu::spread {ports edge position from to} {
  if {$edge in {west notch_west}} {
    set layers {M4 M6}
  } else {
    set layers {M5 M7}
  }
  set count [llength $ports]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set length 0.5
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % 2}]]
    lassign $nsu::track($layer) offset pitch width
    set along [expr {$from + $index * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      west        { set location [list [expr {$position + $length / 2}] $along] }
      notch_west  { set location [list [expr {$position - $length / 2}] $along] }
      south       { set location [list $along [expr {$position + $length / 2}]] }
      north       { set location [list $along [expr {$position - $length / 2}]] }
      notch_south { set location [list $along [expr {$position - $length / 2}]] }
    }
    if {$edge in {west notch_west}} {
      set size [list $length $width]
    } else {
      set size [list $width $length]
    }
    place_pin -pin_name [$port getName] -layer $layer -location $location -pin_size $size
    incr index
  }
}

# ------------------------------------------------------------------------------
# Integrator, west edge
# ------------------------------------------------------------------------------
# Between the list banks and the position banks, where the front end sits
lassign [nsu::master_size fakeram_256x128] list_width list_height
lassign [nsu::master_size fakeram7_128x64] pos_width pos_height
lassign [nsu::master_size fakeram_256x64] link_width link_height
set list_top [expr {$y0 + $nsu::list_lift + $list_height}]
set pos_low [expr {$y1 - 2 * $pos_height}]
nsu::spread [nsu::ports upd_*] west $die_x0 [expr {$list_top + 2}] [expr {$pos_low - 2}]

# ------------------------------------------------------------------------------
# List port, south edge
# ------------------------------------------------------------------------------
# Bits 127:0 sit under the channel of Q0 and Q2, bits 255:128 under the channel
# of Q1 and Q3, and the request and control pins between them.
set data [nsu::ports lst_rsp_data*]
set control [concat [nsu::ports lst_req*] [nsu::ports lst_rsp_id*] \
  [nsu::ports lst_rsp_valid] [nsu::ports lst_rsp_ready] [nsu::ports lst_stable]]
set list_pins [concat [lrange $data 0 127] $control [lrange $data 128 255]]
nsu::spread $list_pins south $die_y0 [expr {$x0 + 2}] [expr {$x0 + 4 * $list_width + 2 * $nsu::list_channel}]

# ------------------------------------------------------------------------------
# Router links, notch edges
# ------------------------------------------------------------------------------
# Departures on the west-facing side, near the inner corner. Arrivals on the
# south-facing side, east of L1.
nsu::spread [nsu::ports dep_*] notch_west $die_xn [expr {$die_yn + 4}] [expr {$die_yn + 44}]
set arrival_from [expr {$xn + $nsu::link_channel / 2 + $link_width + 12}]
nsu::spread [nsu::ports arr_*] notch_south $die_yn $arrival_from [expr {$arrival_from + 50}]

# ------------------------------------------------------------------------------
# Configuration, scan and test, north edge
# ------------------------------------------------------------------------------
# East of the position banks. Clocks and resets sit nearest the inner corner.
set north_pins [concat [nsu::ports ahb_*] [nsu::ports irq] \
  [nsu::ports scan_in*] [nsu::ports scan_out*] [nsu::ports scan_phase*] \
  [nsu::ports test_mode] [nsu::ports scan_en] [nsu::ports mbist_*] \
  [nsu::ports fab_rst_n] [nsu::ports fab_clk] [nsu::ports rst_n] [nsu::ports clk]]
set north_from [expr {$x0 + 2 * $pos_width + $nsu::pos_channel + 4}]
nsu::spread $north_pins north $die_y1 $north_from [expr {$xn - 12}]
