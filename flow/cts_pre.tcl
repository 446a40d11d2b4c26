# ==============================================================================
# cts_pre.tcl : SRAM clock pins and clock wire estimate before the tree
# ==============================================================================
source $::env(NSU_FLOW_DIR)/setup.tcl

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------
# The tree builder puts macros on a tree of their own and clocks them well
# before the registers, which costs hold buffers on every SRAM input. The
# SRAM clock pins leave their group clock net here and join the register
# trees once they are built.
foreach macro [nsu::macros *] {
  set clock [$macro findITerm clk]
  set net [$clock getNet]
  $clock disconnect
  utl::info FLW 920 "[$macro getName]/clk off [$net getName] for the tree"
}

# ------------------------------------------------------------------------------
# Fabric test clock
# ------------------------------------------------------------------------------
# With test_mode free, clk also reaches the fabric registers through the
# static test mux, and the tree builder then balances every core register
# against that path, which runs through two trees in a row. The mux arc from
# gclk[0] is cut while the trees are built, so that the fabric tree belongs to
# fab_clk alone. Once built, the mux input joins the root of gclk[0].
set_disable_timing -from A1 -to Y [get_cells u_test_clocks.u_fab_mux.u_mux]

# ------------------------------------------------------------------------------
# One tree for each arm of the L
# ------------------------------------------------------------------------------
# The tree builder draws a net's tree over the box of its sinks, and for a
# gated net whose registers lie on both arms of the L that box covers the
# notch, so its branch points and leaf clusters fall there and their wires
# turn the inner corner (run F8: clock-pin slew up to 473 ps at TT, 766 pins
# over 60 ps). A functional clock gate with sinks on both arms is copied, and
# the copy takes the sinks east of the notch. Sinks in the corner square
# south-west of the notch go with the nearer side. The group gates stay
# single, because their clocks are generated clocks of the shift
# constraints; buffers for each arm behind them left the builder unable to
# balance the arms (run F10c: up to 223 ps of skew in a group, 10,516 hold
# buffers against 5,339).
proc nsu::arm_sides {net} {
  lassign [nsu::core] core_x0 core_y0 core_x1 core_y1 notch_x notch_y
  set north {}
  set east {}
  set corner {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    lassign [nsu::inst_xy [$iterm getInst]] x y
    if {$x > $notch_x} {
      lappend east [list $iterm $x $y]
    } elseif {$y > $notch_y} {
      lappend north [list $iterm $x $y]
    } else {
      lappend corner [list $iterm $x $y]
    }
  }
  if {[llength $north] == 0 || [llength $east] == 0} {
    return {}
  }
  set centre(north) [nsu::sinks_centre $north]
  set centre(east) [nsu::sinks_centre $east]
  foreach sink $corner {
    lassign $sink iterm x y
    lassign $centre(north) north_x north_y
    lassign $centre(east) east_x east_y
    if {abs($x - $north_x) + abs($y - $north_y) <= abs($x - $east_x) + abs($y - $east_y)} {
      lappend north $sink
    } else {
      lappend east $sink
    }
  }
  return [list $north $east]
}

proc nsu::sinks_centre {sinks} {
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    set sum_x [expr {$sum_x + [lindex $sink 1]}]
    set sum_y [expr {$sum_y + [lindex $sink 2]}]
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

proc nsu::place_at {inst xy} {
  lassign $xy x y
  set width [nsu::um [[$inst getMaster] getWidth]]
  $inst setLocation [nsu::dbu [nsu::snap [expr {$x - $width / 2.0}] $nsu::site_width]] \
    [nsu::dbu [nsu::snap $y $nsu::row_height]]
  $inst setPlacementStatus PLACED
}

set block [ord::get_db_block]
set copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [string match u_test_clocks.* [$gate getName]]} {
    continue
  }
  set sides [nsu::arm_sides [[$gate findITerm GCLK] getNet]]
  if {[llength $sides] == 0} {
    continue
  }
  lassign $sides north east
  set name "[$gate getName]_east"
  set copy [odb::dbInst_create $block [$gate getMaster] $name]
  foreach iterm [$gate getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set copy_net [odb::dbNet_create $block "${name}_gclk"]
  $copy_net setSigType CLOCK
  [$copy findITerm GCLK] connect $copy_net
  foreach sink $east {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  nsu::place_at $copy [nsu::sinks_centre $east]
  nsu::place_at $gate [nsu::sinks_centre $north]
  incr copies
}
utl::info FLW 918 "$copies clock gates copied for sinks on both arms"

# ------------------------------------------------------------------------------
# Group gates
# ------------------------------------------------------------------------------
# Each group gate drives the root of its group's tree, whose first buffers the
# builder sets at the middle of their sinks, up to 40 um away. An ICGx1 drives
# that net slowly, so its delay follows the net's load. In run F24, group 0's
# gate (moved after the tree to the middle of its two loads, 1.4 um below the
# notch's lower edge) drove a net with pins on both arms that carried 25.6 fF
# on the global routes where the tree stage had estimated 14.7: the gate's
# delay rose from 58.7 to 95.8 ps at FF, and its slower edge added 29 ps to
# the next buffer (probe on F24's tree database, runs/f23_route.rst). About
# 1,700 hold paths from the other groups into group 0 then reached the global
# route stage up to 107 ps short. The four group gates therefore take the
# kit's stronger clock gate NSU_GROUP_GATE (same function and pins).
set gate_master [[ord::get_db] findMaster $::env(NSU_GROUP_GATE)]
if {$gate_master eq "NULL"} {
  utl::error FLW 919 "no master $::env(NSU_GROUP_GATE) for the group gates"
}
foreach index {0 1 2 3} {
  set gate [$block findInst u_test_clocks.u_gate$index.u_icg]
  if {$gate eq "NULL"} {
    utl::error FLW 916 "group gate u_test_clocks.u_gate$index.u_icg not found"
  }
  set old [[$gate getMaster] getName]
  if {![$gate swapMaster $gate_master]} {
    utl::error FLW 917 "[$gate getName] could not take $::env(NSU_GROUP_GATE)"
  }
  utl::info FLW 915 "[$gate getName]: $::env(NSU_GROUP_GATE) for $old"
}
global_connect
detailed_placement

# ------------------------------------------------------------------------------
# Clock wires
# ------------------------------------------------------------------------------
# The platform estimates clock wires at 51 ohm/um, where the tree is routed
# on M5 and above at 19.
set_wire_rc -clock -layer M5
