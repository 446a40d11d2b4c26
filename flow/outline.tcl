# ==============================================================================
# outline.tcl : L-shaped outline of nsu from the synthesized area
# ==============================================================================
source $::env(NSU_FLOW_DIR)/setup.tcl
source $::env(NSU_FLOW_DIR)/scan.tcl

# ------------------------------------------------------------------------------
# Measured area
# ------------------------------------------------------------------------------
# Each register counts at the area of the scan flop that replaces it in the
# floorplan stage, so that the starting utilization is that of the scan
# netlist.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor] &&
      [nsu::nonscan_reason [$inst getName]] eq ""} {
    set master [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavor"]
  }
  set area [expr {[nsu::um [$master getWidth]] * [nsu::um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ------------------------------------------------------------------------------
# Core size
# ------------------------------------------------------------------------------
# The core is a W by H rectangle less its northeast quarter, so its area is
# 0.75 W H. Half the width and half the height fall on the site and row grid.
if {[info exists ::env(NSU_CORE_SIZE)] && $::env(NSU_CORE_SIZE) ne ""} {
  lassign $::env(NSU_CORE_SIZE) core_width core_height
  set source "fixed"
} else {
  set core_area [expr {($cell_area + $macro_area) / $::env(NSU_UTILIZATION)}]
  set core_height [expr {sqrt($core_area / (0.75 * $::env(NSU_ASPECT)))}]
  set core_width [expr {$core_height * $::env(NSU_ASPECT)}]
  set source "from area"
}
set half_height [nsu::snap [expr {$core_height / 2}] $nsu::row_height]
set half_width [nsu::snap [expr {$core_width / 2}] $nsu::site_width]
set core_height [expr {2 * $half_height}]
set core_width [expr {2 * $half_width}]

# ------------------------------------------------------------------------------
# Die and core polygons
# ------------------------------------------------------------------------------
# The core sits one margin inside the die on every side, the notch included,
# so the die's notch is exactly half the core width by half its height.
set margin $nsu::core_margin
set x1 [expr {$margin + $core_width}]
set y1 [expr {$margin + $core_height}]
set xn [expr {$margin + $half_width}]
set yn [expr {$margin + $half_height}]
set ::env(CORE_AREA) [list $margin $margin  $x1 $margin  $x1 $yn  $xn $yn \
  $xn $y1  $margin $y1]

set die_x1 [expr {$x1 + $margin}]
set die_y1 [expr {$y1 + $margin}]
set die_xn [expr {$xn + $margin}]
set die_yn [expr {$yn + $margin}]
set ::env(DIE_AREA) [list 0 0  $die_x1 0  $die_x1 $die_yn  $die_xn $die_yn \
  $die_xn $die_y1  0 $die_y1]

puts [format "nsu outline (%s): cells %.1f um2, macros %.1f um2" $source $cell_area $macro_area]
puts [format "nsu outline: core %.3f x %.3f um, L area %.1f um2, die %.3f x %.3f um" \
  $core_width $core_height [expr {0.75 * $core_width * $core_height}] $die_x1 $die_y1]
puts "nsu outline: die $::env(DIE_AREA)"
