# ==============================================================================
# cts_post.tcl : SRAM clock pins, port budgets and repair after the tree
# ==============================================================================
source $::env(NSU_FLOW_DIR)/setup.tcl

# ------------------------------------------------------------------------------
# Tree cells into the L
# ------------------------------------------------------------------------------
# The tree builder sets each branch point, and each clock gate that it moves,
# at the middle of its sinks' box, and legalizes it where that lies in the
# notch. Run F8 had 65 buffers, 11 clock gates and 20 dummy loads there
# straight after the builder, and 33 clock drivers over 30 um from their sinks
# after legalization, up to 100 um. Gated trees are now built for one arm each
# (cts_pre.tcl), and a cell that still stands farther than tree_reach from its
# sinks' box moves to the middle of that box, or, where that lies in the
# notch, to the point just outside it on the side that costs the least wire.
# Lower levels move first, so that an upper cell sees its sinks where they end
# up.
set nsu::tree_reach 10.0

proc nsu::tree_output {inst} {
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] && ![string match ICG* $master]} {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc nsu::pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [nsu::inst_xy [$iterm getInst]]
  }
  return [list [nsu::um $x] [nsu::um $y]]
}

proc nsu::sink_box {net} {
  set box {1e9 1e9 -1e9 -1e9}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    lassign [nsu::pin_xy $iterm] x y
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
  }
  return $box
}

proc nsu::box_distance {x y box} {
  lassign $box x0 y0 x1 y1
  set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0.0)}]
  set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0.0)}]
  return [expr {$dx + $dy}]
}

proc nsu::tree_height {inst} {
  variable heights
  set name [$inst getName]
  if {[info exists heights($name)]} {
    return $heights($name)
  }
  set height 0
  foreach iterm [[nsu::tree_output $inst] getITerms] {
    set sink [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && [nsu::tree_output $sink] ne "NULL"} {
      set height [expr {max($height, [nsu::tree_height $sink] + 1)}]
    }
  }
  set heights($name) $height
  return $height
}

proc nsu::move_cell {inst x y} {
  lassign [nsu::core] core_x0 core_y0 core_x1 core_y1 notch_x notch_y
  set x [expr {min(max($x, $core_x0 + 1.0), $core_x1 - 1.0)}]
  set y [expr {min(max($y, $core_y0 + 0.5), $core_y1 - 0.5)}]
  set width [nsu::um [[$inst getMaster] getWidth]]
  $inst setLocation [nsu::dbu [nsu::snap [expr {$x - $width / 2.0}] $nsu::site_width]] \
    [nsu::dbu [nsu::snap $y $nsu::row_height]]
  $inst setPlacementStatus PLACED
}

proc nsu::place_tree_cells {} {
  set block [ord::get_db_block]
  lassign [nsu::core] core_x0 core_y0 core_x1 core_y1 notch_x notch_y
  set cells {}
  foreach inst [$block getInsts] {
    if {[nsu::tree_output $inst] ne "NULL"} {
      lappend cells [list [nsu::tree_height $inst] $inst]
    }
  }
  set moved 0
  set worst 0.0
  foreach entry [lsort -integer -index 0 $cells] {
    set inst [lindex $entry 1]
    set box [nsu::sink_box [nsu::tree_output $inst]]
    lassign [nsu::inst_xy $inst] x y
    set distance [nsu::box_distance $x $y $box]
    if {$distance <= $nsu::tree_reach} {
      continue
    }
    lassign $box x0 y0 x1 y1
    set target_x [expr {($x0 + $x1) / 2.0}]
    set target_y [expr {($y0 + $y1) / 2.0}]
    if {$target_x > $notch_x && $target_y > $notch_y} {
      set below [list $target_x [expr {$notch_y - 1.0}]]
      set beside [list [expr {$notch_x - 1.0}] $target_y]
      lassign $below target_x target_y
      if {[nsu::box_distance {*}$beside $box] < [nsu::box_distance {*}$below $box]} {
        lassign $beside target_x target_y
      }
    }
    nsu::move_cell $inst $target_x $target_y
    incr moved
    set worst [expr {max($worst, $distance)}]
  }
  utl::info FLW 928 [format "%d tree cells moved to their sinks, the farthest was %.1f um away" $moved $worst]
}

nsu::place_tree_cells
detailed_placement
estimate_parasitics -placement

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

set nsu::sram_clock_buffer BUFx12_ASAP7_75t_L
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
  # A buffer of its own beside the clock pin keeps the long wire from the
  # leaf off the SRAM's clock edge.
  set name "clkbuf_sram_[lindex [split [$macro getName] .] 0]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $nsu::sram_clock_buffer] $name]
  set macro_box [$macro getBBox]
  set buffer_width [[$buffer getMaster] getWidth]
  if {abs([nsu::dbu $pin_x] - [$macro_box xMax]) < abs([nsu::dbu $pin_x] - [$macro_box xMin])} {
    set buffer_x [expr {[$macro_box xMax] + [nsu::dbu 1.0]}]
  } else {
    set buffer_x [expr {[$macro_box xMin] - [nsu::dbu 1.0] - $buffer_width}]
  }
  $buffer setLocation $buffer_x [nsu::dbu $pin_y]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $clock connect $net
  utl::info FLW 923 [format "%s/clk behind %s on %s, %.1f um from its buffer" \
    [$macro getName] $name [$best getName] $best_distance]
}
global_connect

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------
# Port budgets count from the mean clock arrival at the port registers, which
# only the built tree gives, so the constraints are read again.
set ::clock_tree_built 1
source $::env(NSU_FLOW_SDC)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Fabric test clock
# ------------------------------------------------------------------------------
# In test mode the fabric registers take gclk[0] through the static mux, so
# their latency is that of the mux input, the mux and the fabric tree. The mux
# input moves to the net of group 0's tree whose arrival makes that sum the
# median latency of the core registers, so that the core and fabric
# registers of the test modes see each other at about zero skew.
proc nsu::median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc nsu::arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc nsu::pin_of {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  utl::error FLW 925 "[get_full_name $cell] has no pin $name"
}

set mux [$block findInst u_test_clocks.u_fab_mux.u_mux]
set mux_input [$mux findITerm A1]
set fabric_net [[$mux findITerm Y] getNet]
set core_arrivals {}
set fabric_arrivals {}
foreach {clock name} {clk core_arrivals fab_clk fabric_arrivals} {
  foreach flop [all_registers -clock $clock -cells] {
    if {[string match "SDFH*" [get_property $flop ref_name]]} {
      lappend $name [nsu::arrival [nsu::pin_of $flop CLK]]
    }
  }
}
set mux_cell [get_cells u_test_clocks.u_fab_mux.u_mux]
set mux_out [nsu::arrival [nsu::pin_of $mux_cell Y]]
set mux_delay [expr {$mux_out - [nsu::arrival [nsu::pin_of $mux_cell B1]]}]
set fabric_tree [expr {[nsu::median $fabric_arrivals] - $mux_out}]
set target [expr {[nsu::median $core_arrivals] - $fabric_tree - $mux_delay}]

# The mux input takes a buffer of its own beside the mux, so that no net of
# the tree carries the wire to the mux on its last stage, and the search
# allows for that buffer's delay.
set buffer_master [[ord::get_db] findMaster $nsu::sram_clock_buffer]
set buffer_delay 25.0
proc nsu::tree_net_at {gate_net target buffer_delay} {
  set best ""
  set best_error 1e9
  set pending [list $gate_net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || ![string match "BUF*" [[$inst getMaster] getName]] ||
          [$inst getName] eq "clkbuf_fabric_test"} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL"} {
        continue
      }
      set arrival [nsu::arrival [nsu::pin_of [sta::find_instance [$inst getName]] Y]]
      set error [expr {abs($arrival + $buffer_delay - $target)}]
      if {$error < $best_error} {
        set best $out
        set best_error $error
      }
      lappend pending $out
    }
  }
  if {$best eq ""} {
    utl::error FLW 926 "no buffered net in the tree of group gate 0"
  }
  return [list $best $best_error]
}

set gate_net [[[$block findInst u_test_clocks.u_gate0.u_icg] findITerm GCLK] getNet]
lassign [nsu::tree_net_at $gate_net $target $buffer_delay] best best_error
set buffer [odb::dbInst_create $block $buffer_master clkbuf_fabric_test]
set mux_box [$mux getBBox]
$buffer setLocation [expr {[$mux_box xMin] - [$buffer_master getWidth]}] [$mux_box yMin]
$buffer setPlacementStatus PLACED
set net [odb::dbNet_create $block clkbuf_fabric_test_net]
$net setSigType CLOCK
$mux_input disconnect
[$buffer findITerm A] connect $best
[$buffer findITerm Y] connect $net
$mux_input connect $net
global_connect
unset_disable_timing -from A1 -to Y [get_cells u_test_clocks.u_fab_mux.u_mux]
estimate_parasitics -placement

# The mux delay was read on its fabric input, so the choice is made once
# more with the delay from the buffer's input to the mux output as measured.
set buffer_cell [sta::find_instance clkbuf_fabric_test]
set through [expr {[nsu::arrival [nsu::pin_of $mux_cell Y]] - [nsu::arrival [nsu::pin_of $buffer_cell A]]}]
set target [expr {[nsu::median $core_arrivals] - $fabric_tree}]
lassign [nsu::tree_net_at $gate_net $target $through] best best_error
[$buffer findITerm A] disconnect
[$buffer findITerm A] connect $best
estimate_parasitics -placement
utl::info FLW 924 [format "fabric test mux input behind clkbuf_fabric_test on %s: core median %.1f ps, fabric tree %.1f ps, buffer and mux %.1f ps, off by %.1f ps" \
  [$best getName] [nsu::median $core_arrivals] $fabric_tree $through $best_error]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Chain order by clock leaf
# ------------------------------------------------------------------------------
# In run F3 nearly every shift hop joined flops behind different clock gates,
# up to 200 ps apart, and took 13,606 hold buffers whose legalization moved
# flops 51 um from their leaf buffers. Hops on one leaf need almost none.
source $::env(NSU_FLOW_DIR)/scan.tcl
source $::env(NSU_FLOW_DIR)/scan_order.tcl
nsu::reorder_chains
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair at both corners
# ------------------------------------------------------------------------------
repair_timing_helper
write_db $::env(RESULTS_DIR)/4_1_repaired.odb
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded -digits 1
utl::info FLW 927 "hold violators after repair: [sta::endpoint_violation_count min]"

# The hold buffers crowd the channels beside the macros, and in run F3 one
# resized cell found no site within the stock displacement, so the placer
# tries again with a wider one.
if {[catch {detailed_placement} message]} {
  utl::warn FLW 926 "detailed placement failed ($message), trying a wider displacement"
  detailed_placement -max_displacement {2000 400}
}
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
