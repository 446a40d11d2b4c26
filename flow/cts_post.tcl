# ==============================================================================
# cts_post.tcl : SRAM clock pins, port budgets and repair after the tree
# ==============================================================================
source $::env(NSU_FLOW_DIR)/setup.tcl

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------
# Each SRAM joins the leaf net whose buffer lies nearest its clock pin among
# the leaves of the four group trees that drive registers directly. Those
# leaves are balanced to the registers' latency, so the SRAM is clocked with
# the registers around it. The search stops at clock gates, because their
# branches stop while their registers are idle. The group an SRAM hangs on
# matters only in shift, where the SRAMs hold no scan state.
proc nsu::clock_leaves {net} {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match "BUF*" $master]} {
      # Dummy loads of the tree builder drive nothing
      set out [[[$iterm getInst] findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend leaves {*}[nsu::clock_leaves $out]
      }
    } elseif {[regexp {^(SDFH|DFF|DLL)} $master]} {
      incr sinks
    }
  }
  if {$sinks > 0} {
    lappend leaves $net
  }
  return $leaves
}

proc nsu::net_driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [nsu::inst_xy [$iterm getInst]]
    }
  }
  utl::error FLW 921 "clock net [$net getName] has no driver"
}

set block [ord::get_db_block]
set leaves {}
for {set group 0} {$group < 4} {incr group} {
  set gate [$block findInst "u_test_clocks.u_gate$group.u_icg"]
  lappend leaves {*}[nsu::clock_leaves [[$gate findITerm GCLK] getNet]]
}
foreach macro [nsu::macros *] {
  set clock [$macro findITerm clk]
  lassign [$clock getAvgXY] found pin_x pin_y
  set pin_x [nsu::um $pin_x]
  set pin_y [nsu::um $pin_y]
  set best ""
  set best_distance 1e9
  foreach leaf $leaves {
    lassign [nsu::net_driver_xy $leaf] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 922 "no register leaf of the group trees for [$macro getName]"
  }
  $clock connect $best
  utl::info FLW 923 [format "%s/clk on %s, %.1f um from its buffer" [$macro getName] [$best getName] $best_distance]
}

# ------------------------------------------------------------------------------
# Fabric test clock
# ------------------------------------------------------------------------------
# The mux input leaves the leaf of gclk[0] that the tree builder gave it for
# the net of the group gate itself, so that in test mode the fabric tree
# starts where the group's own tree does.
set mux_input [[$block findInst u_test_clocks.u_fab_mux.u_mux] findITerm A1]
set gate_net [[[$block findInst u_test_clocks.u_gate0.u_icg] findITerm GCLK] getNet]
utl::info FLW 924 "fabric test mux input from [[$mux_input getNet] getName] to [$gate_net getName]"
$mux_input disconnect
$mux_input connect $gate_net
unset_disable_timing -from A1 -to Y [get_cells u_test_clocks.u_fab_mux.u_mux]

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------
# Port budgets count from the mean clock arrival at the port registers, which
# only the built tree gives, so the constraints are read again.
set ::clock_tree_built 1
source $::env(NSU_FLOW_SDC)
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Repair at both corners
# ------------------------------------------------------------------------------
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
