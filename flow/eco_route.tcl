# ==============================================================================
# eco_route.tcl : global and detailed route of the patch's nets
# ==============================================================================
source $::env(NSU_FLOW_DIR)/setup.tcl

read_db $::env(NSU_ECO_ROUTE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7

# ------------------------------------------------------------------------------
# Nets to route
# ------------------------------------------------------------------------------
# In the first pass, every net that gained or lost a pin in the patch stage
# and every net of a patch cell, since the timing stage may have resized
# them. A later pass takes the nets named in the markers of the pass before:
# untouched nets whose wires cross a new cell's pins, which the router leaves
# alone while they have no guides.
set touched [dict create]
# The router's marker report writes bus names without the database's escapes.
# A net of the patch's list may be gone (a net that lost every pin); a
# marker's net must be found.
proc nsu::eco_touch {name {strict 1}} {
  upvar 1 touched touched
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
  }
  if {$net eq "NULL"} {
    if {$strict} {
      utl::error FLW 1051 "ECO route: net $name not found"
    }
    utl::info FLW 1053 "ECO route: net $name of the patch's list is not in the database"
    return
  }
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set touched [$net getName] 1
  }
}
if {$::env(NSU_ECO_ROUTE_PASS) == 1} {
  set file [open $::env(NSU_PATCH_DIR)/nets.txt]
  foreach name [split [read $file] "\n"] {
    if {$name ne ""} {
      nsu::eco_touch $name 0
    }
  }
  close $file
  set file [open $::env(NSU_PATCH_DIR)/added.txt]
  foreach line [split [read $file] "\n"] {
    if {[llength $line] != 2} {
      continue
    }
    set inst [$block findInst [string map {"\[" "\\\[" "\]" "\\\]"} [lindex $line 1]]]
    if {$inst eq "NULL"} {
      utl::error FLW 1040 "ECO route: patch cell [lindex $line 1] not found"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        nsu::eco_touch [[$iterm getNet] getName]
      }
    }
  }
  close $file
  # Nets without wires: those of the timing stage's hold buffers, which may
  # sit before a start register.
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      nsu::eco_touch [$net getName]
    }
  }
}
# A later pass repairs one window (NSU_ECO_ROUTE_WINDOW) with the router's own
# iterations. The first pass's nets keep their guides, so that the router
# routes them again inside the window, and it rips up and routes the other
# nets of a tile with a marker itself.
set repair [expr {$::env(NSU_ECO_ROUTE_PASS) > 1}]

# Nets whose pins lost their access points in an earlier try of this pass
# (DRT-1231) are routed again with the others.
if {[file exists $::env(NSU_ECO_EXTRA_NETS)]} {
  set file [open $::env(NSU_ECO_EXTRA_NETS)]
  foreach name [split [read $file] "\n"] {
    if {$name ne ""} {
      nsu::eco_touch $name
    }
  }
  close $file
}

# ------------------------------------------------------------------------------
# Global route of the touched nets
# ------------------------------------------------------------------------------
if {!$repair && [dict size $touched] == 0} {
  utl::error FLW 1052 "ECO route pass $::env(NSU_ECO_ROUTE_PASS): no net to route"
}
# The incremental global route gives guides only to some of the nets that it
# is given: in run E1 none of the 362 new nets of the patch, which have no
# wire yet, and in the second pass none of 1,074 of the 1,525 marker nets
# whose wires were destroyed, so the router left them unrouted. Every net to
# route is therefore made again inside the window under its own name, with
# its pins, ports, type and rule moved onto it.
if {[dict size $touched] > 0} {
  global_route -start_incremental
  set remade 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    set type [$net getSigType]
    set rule [$net getNonDefaultRule]
    set fresh [odb::dbNet_create $block "${name}__eco_remade"]
    $fresh setSigType $type
    if {$rule ne "NULL"} {
      $fresh setNonDefaultRule $rule
    }
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $fresh
    }
    foreach bterm $bterms {
      $bterm disconnect
      $bterm connect $fresh
    }
    odb::dbNet_destroy $net
    $fresh rename $name
    grt::add_net_to_route $fresh
    incr remade
  }
  utl::info FLW 1048 "ECO route: $remade nets made again for the global route"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
}

# Every other net keeps its wires and loses its guides, so that only the
# touched nets are routed; in a repair pass the first pass's nets keep theirs.
set cleared 0
set guided 0
set routed $touched
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]]} {
    continue
  }
  if {$repair && [llength [$net getGuides]] > 0} {
    dict set routed [$net getName] 1
    incr guided
  } else {
    $net clearGuides
    incr cleared
  }
}
if {$repair} {
  utl::info FLW 1054 "ECO route: $guided nets of the first pass keep their guides"
  # Every other net whose start guides lie inside the window gets them back
  # (scripts/eco_guides.py), so that the router does not rip it up without
  # them; it keeps its rule off for the route, as an untouched net.
  set tech [[ord::get_db] getTech]
  set file [open $::env(NSU_ECO_RESTORE_GUIDES)]
  set restored [dict create]
  set count 0
  while {[gets $file line] >= 0} {
    lassign [split $line "\t"] name layer via box
    if {![dict exists $restored $name]} {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 1055 "ECO route: net $name of the start's guides not found"
      }
      if {[dict exists $routed $name] || [llength [$net getGuides]] > 0} {
        dict set restored $name NULL
      } else {
        dict set restored $name $net
      }
    }
    set net [dict get $restored $name]
    if {$net eq "NULL"} {
      continue
    }
    set rect [odb::Rect]
    $rect init {*}$box
    set via_layer [expr {$via eq "-" ? "NULL" : [$tech findLayer $via]}]
    odb::dbGuide_create $net [$tech findLayer $layer] $via_layer $rect 0
    incr count
  }
  close $file
  set nets [llength [lsearch -all -not [dict values $restored] NULL]]
  utl::info FLW 1056 "ECO route: start guides given back to $nets nets inside the window ($count guides)"
}
utl::info FLW 1041 "ECO route: [dict size $touched] nets to route, guides cleared on $cleared"

# ------------------------------------------------------------------------------
# Clock nets with non-default rules
# ------------------------------------------------------------------------------
# The router reads the tree's rule-carrying clock nets without the taper of
# their pin segments and counts each pin against the M1 and M2 rails, so it
# would route all of them again. Their rule is taken off for the route and
# put back after it (router probe record, section 5).
set rules {}
foreach net [$block getNets] {
  if {![dict exists $routed [$net getName]] && [$net getNonDefaultRule] ne "NULL"} {
    lappend rules $net [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
}
utl::info FLW 1042 "ECO route: rule taken off [expr {[llength $rules] / 2}] untouched clock nets"

# ------------------------------------------------------------------------------
# Route area
# ------------------------------------------------------------------------------
# The router lays its workers over the die and the global-route grid whatever
# the guides, so both are cut to the touched nets' guides and a margin, on
# the grid, and put back after the route.
# A repair pass takes its window from the markers left (scripts/eco_markers.py),
# grown to the guides of any net made again in it.
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
if {$repair} {
  lassign [lmap v $::env(NSU_ECO_ROUTE_WINDOW) {nsu::dbu $v}] x0 y0 x1 y1
}
foreach name [dict keys $touched] {
  foreach guide [[$block findNet $name] getGuides] {
    set box [$guide getBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
set die [$block getDieArea]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set step [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set margin [expr {$repair ? 0 : [nsu::dbu $::env(NSU_ECO_ROUTE_MARGIN)]}]
if {!$repair} {
  set file [open $::env(NSU_ECO_ROUTE_DIE) w]
  puts $file [format "%.3f %.3f %.3f %.3f" [nsu::um [$die xMin]] [nsu::um [$die yMin]] [nsu::um [$die xMax]] [nsu::um [$die yMax]]]
  close $file
}
set rx0 [expr {max([lindex $grid_x 0], (($x0 - $margin - [lindex $grid_x 0]) / $step) * $step + [lindex $grid_x 0])}]
set ry0 [expr {max([lindex $grid_y 0], (($y0 - $margin - [lindex $grid_y 0]) / $step) * $step + [lindex $grid_y 0])}]
set nx [expr {min([llength $grid_x] - ($rx0 - [lindex $grid_x 0]) / $step, ($x1 + $margin - $rx0) / $step + 1)}]
set ny [expr {min([llength $grid_y] - ($ry0 - [lindex $grid_y 0]) / $step, ($y1 + $margin - $ry0) / $step + 1)}]
set area [odb::Rect]
$area init $rx0 $ry0 [expr {$rx0 + $nx * $step}] [expr {$ry0 + $ny * $step}]
$block setDieArea $area
$grid resetGrid
$grid addGridPatternX $rx0 $nx $step
$grid addGridPatternY $ry0 $ny $step
utl::info FLW 1043 [format "ECO route: route area (%.1f, %.1f) to (%.1f, %.1f) um, %d by %d cells" \
  [nsu::um $rx0] [nsu::um $ry0] [nsu::um [expr {$rx0 + $nx * $step}]] [nsu::um [expr {$ry0 + $ny * $step}]] $nx $ny]

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
# The router can stop on a pin that has lost its access point (DRT-1231), on
# a net that the patch did not touch, as in runs F12 to F14. Its database is
# then spoiled, so the pins' nets are written for the next try and the
# session ends with status 3.
proc nsu::eco_route_once {droute_args} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$droute_args} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
  if {[llength $pins] == 0} {
    utl::error FLW 1046 "ECO route: detailed route failed ($message)"
  }
  set file [open $::env(NSU_ECO_EXTRA_NETS) a]
  foreach {line pin} $pins {
    set iterm [[ord::get_db_block] findITerm $pin]
    if {$iterm eq "NULL"} {
      set iterm [[ord::get_db_block] findITerm [string map {\\ ""} $pin]]
    }
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      puts $file [[$iterm getNet] getName]
      utl::warn FLW 1047 "ECO route: $pin lost its access point, net [[$iterm getNet] getName] joins the next try"
    }
  }
  close $file
  exit 3
}

set start [clock seconds]
# Markers against an untouched net's wire stay while that net has no guides
# (router probe record, section 4). The router's repair iterations rip up
# every net of a tile with a marker, and the start's own markers lie all
# over the die (1,847 by the router's check): in run E1 three tries of a
# first pass with repair iterations stopped on DRT-1231 at untouched pins far
# from the patch (x 70 um, y 146 um). A pass therefore ends after iteration
# 0 (NSU_ECO_ROUTE_END_ITER), and the next pass routes the nets of its own
# markers.
set end_iter [expr {$repair ? $::env(NSU_ECO_REPAIR_END_ITER) : $::env(NSU_ECO_ROUTE_END_ITER)}]
set droute_args [list -output_drc $::env(NSU_ECO_ROUTE_DRC) -verbose 1 -droute_end_iter $end_iter]
nsu::eco_route_once $droute_args
set rounds 1
while {[check_antennas] && $rounds < $::env(NSU_ECO_ANTENNA_ROUNDS)} {
  repair_antennas
  nsu::eco_route_once $droute_args
  incr rounds
}
utl::info FLW 1044 "ECO route pass $::env(NSU_ECO_ROUTE_PASS): detailed route and $rounds antenna rounds took [expr {[clock seconds] - $start}] s"

$block setDieArea $die
$grid resetGrid
$grid addGridPatternX [lindex $grid_x 0] [llength $grid_x] $step
$grid addGridPatternY [lindex $grid_y 0] [llength $grid_y] $step
foreach {net rule} $rules {
  $net setNonDefaultRule $rule
}

if {![design_is_routed -verbose]} {
  utl::error FLW 1045 "ECO route: design_is_routed finds unrouted nets"
}
write_db $::env(NSU_ROUTED_ODB)
