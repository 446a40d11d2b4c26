# ==============================================================================
# route_probe.tcl : detailed route of a small buffer patch on the routed block
# ==============================================================================
set_thread_count 4
read_db $::env(NSU_PROBE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(NSU_PROBE_DIR)
file mkdir $out

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7

# ------------------------------------------------------------------------------
# Window, wires before the change
# ------------------------------------------------------------------------------
lassign $::env(NSU_PROBE_WINDOW) wx0 wy0 wx1 wy1
set bx0 [expr {round($wx0 * $dbu)}]
set by0 [expr {round($wy0 * $dbu)}]
set bx1 [expr {round($wx1 * $dbu)}]
set by1 [expr {round($wy1 * $dbu)}]

# The router's own check of the released wires runs in a session of its
# own: a router started after it keeps the design that the check read, with
# the whole die, and works every tile.
if {$::env(NSU_PROBE_CHECK)} {
  drt::check_drc -box [list $bx0 $by0 $bx1 $by1] -output_file $out/check_before.rpt
  exit
}
write_def $out/before.def

# ------------------------------------------------------------------------------
# Patch: one buffer on each of a few nets inside the window
# ------------------------------------------------------------------------------
proc inside {inst} {
  global bx0 by0 bx1 by1
  lassign [$inst getLocation] x y
  expr {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1}
}

set picked {}
foreach net [$block getNets] {
  if {[llength $picked] >= $::env(NSU_PROBE_BUFFERS)} {
    break
  }
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength $iterms] > 6} {
    continue
  }
  set driver ""
  set sinks {}
  set local 1
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] ne "CORE" || ![inside $inst]} {
      set local 0
      break
    }
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend sinks $iterm
    }
  }
  if {$local && $driver ne "" && [llength $sinks] > 0} {
    lappend picked [list $net $driver $sinks]
  }
}

global_route -start_incremental
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set touched {}
set count 0
foreach item $picked {
  lassign $item net driver sinks
  set buffer [odb::dbInst_create $block $master probe_buf_$count]
  set new_net [odb::dbNet_create $block probe_net_$count]
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  foreach sink $sinks {
    $sink disconnect
    $sink connect $new_net
  }
  lappend touched $net $new_net
  incr count
}
utl::info FLW 1100 "probe: $count buffers on [llength $touched] nets"

# Room is made by taking out the fill and decap cells of the window only.
# remove_fillers takes out every CORE_SPACER of the block, decaps included
# (122,791 cells in release 1.0).
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] >= $bx0 && [$box xMin] <= $bx1 && [$box yMax] >= $by0 && [$box yMin] <= $by1} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
utl::info FLW 1101 "probe: $removed fill and decap cells removed in the window"

# ------------------------------------------------------------------------------
# Legalization of the new cells alone
# ------------------------------------------------------------------------------
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match probe_buf_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Global route of the touched nets
# ------------------------------------------------------------------------------
set keep [dict create]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  grt::add_net_to_route $net
  dict set keep [$net getName] 1
}
global_route -end_incremental

foreach net [$block getNets] {
  if {![dict exists $keep [$net getName]]} {
    $net clearGuides
  }
}

# The router reads the tree builder's clock nets (CTS_NDR_*, twice the
# spacing) without the TAPER marks of their pin segments, counts each pin
# against the M1 and M2 rails, and routes those nets again. Their rule is
# taken off for the route and put back after it.
set rules {}
if {$::env(NSU_PROBE_NDR) eq "off"} {
  foreach net [$block getNets] {
    if {![dict exists $keep [$net getName]] && [$net getNonDefaultRule] ne "NULL"} {
      lappend rules $net [$net getNonDefaultRule]
      $net setNonDefaultRule NULL
    }
  }
}
utl::info FLW 1102 "probe: rule taken off [expr {[llength $rules] / 2}] clock nets"

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
# The router lays its workers over the die and the global-route cell grid,
# whatever the guides. For a window route both are cut down to the window and
# a margin, then put back.
set die [$block getDieArea]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set step [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
if {$::env(NSU_PROBE_AREA) eq "window"} {
  set margin [expr {round($::env(NSU_PROBE_MARGIN) * $dbu)}]
  set rx0 [expr {(($bx0 - $margin) / $step) * $step}]
  set ry0 [expr {(($by0 - $margin) / $step) * $step}]
  set nx [expr {($bx1 + $margin - $rx0) / $step + 1}]
  set ny [expr {($by1 + $margin - $ry0) / $step + 1}]
  set area [odb::Rect]
  $area init $rx0 $ry0 [expr {$rx0 + $nx * $step}] [expr {$ry0 + $ny * $step}]
  $block setDieArea $area
  $grid resetGrid
  $grid addGridPatternX $rx0 $nx $step
  $grid addGridPatternY $ry0 $ny $step
}

set start [clock seconds]
set iterations {}
if {$::env(NSU_PROBE_ITER) > 0} {
  set iterations [list -droute_end_iter $::env(NSU_PROBE_ITER)]
}
detailed_route {*}$iterations -output_drc $out/route_drc.rpt -verbose 1
utl::info FLW 1103 "probe: detailed route took [expr {[clock seconds] - $start}] s"

$block setDieArea $die
$grid resetGrid
$grid addGridPatternX [lindex $grid_x 0] [llength $grid_x] $step
$grid addGridPatternY [lindex $grid_y 0] [llength $grid_y] $step
foreach {net rule} $rules {
  $net setNonDefaultRule $rule
}

# ------------------------------------------------------------------------------
# Wires after the route
# ------------------------------------------------------------------------------
set file [open $out/touched_nets.txt w]
puts $file [join [dict keys $keep] "\n"]
close $file
write_def $out/after.def
write_db $out/route_probe.odb
