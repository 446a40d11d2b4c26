# ==============================================================================
# setup.tcl : grid, outline and object queries shared by the hooks
# ==============================================================================
# ORFS sources each hook inside a procedure, so everything shared lives in the
# nsu namespace.
namespace eval nsu {
  variable row_height   0.270
  variable site_width   0.054
  variable core_margin  1.080
  variable macro_halo   2.000
  variable list_lift   10.260
  variable list_channel 11.000
  variable pos_channel  14.000
  # The link channel was 20 um until run F7, whose global route overflowed in
  # it and detoured the clock nets around it (hold -484.7 ps, 1,868 endpoints).
  variable link_channel 36.000
}

# ------------------------------------------------------------------------------
# Units and grid
# ------------------------------------------------------------------------------
proc nsu::um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc nsu::dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc nsu::snap {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# The platform gives M8 and M9 no resistance, which stops the grid analysis.
# The values are those of the kit's extraction rules.
proc nsu::upper_layer_rc {} {
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# Core corners and the inner corner of the L, in um: x0 y0 x1 y1 xn yn, where
# (xn, yn) is the corner of the notch. The floorplan stores the corner as block
# properties, because rows are later cut around macros.
proc nsu::core {} {
  set block [ord::get_db_block]
  set box [$block getCoreArea]
  set xn [odb::dbDoubleProperty_find $block nsu_notch_x]
  set yn [odb::dbDoubleProperty_find $block nsu_notch_y]
  return [list [nsu::um [$box xMin]] [nsu::um [$box yMin]] \
    [nsu::um [$box xMax]] [nsu::um [$box yMax]] [$xn getValue] [$yn getValue]]
}

proc nsu::store_notch {} {
  set block [ord::get_db_block]
  set box [$block getCoreArea]
  set xn [nsu::um [$box xMax]]
  set yn [nsu::um [$box yMax]]
  foreach row [$block getRows] {
    set bbox [$row getBBox]
    if {[nsu::um [$bbox xMax]] < $xn - 0.001} {
      set xn [nsu::um [$bbox xMax]]
    }
  }
  foreach row [$block getRows] {
    set bbox [$row getBBox]
    if {[nsu::um [$bbox xMax]] < $xn + 0.001} {
      set yn [expr {min($yn, [nsu::um [$bbox yMin]])}]
    }
  }
  odb::dbDoubleProperty_create $block nsu_notch_x $xn
  odb::dbDoubleProperty_create $block nsu_notch_y $yn
}

# Die corners and the notch corner, in um: x0 y0 x1 y1 xn yn
proc nsu::die {} {
  set margin $nsu::core_margin
  lassign [nsu::core] x0 y0 x1 y1 xn yn
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
    [expr {$x1 + $margin}] [expr {$y1 + $margin}] \
    [expr {$xn + $margin}] [expr {$yn + $margin}]]
}

# ------------------------------------------------------------------------------
# Object queries
# ------------------------------------------------------------------------------
proc nsu::master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [nsu::um [$master getWidth]] [nsu::um [$master getHeight]]]
}

# Centre of an instance, in um
proc nsu::inst_xy {inst} {
  set box [$inst getBBox]
  return [list [nsu::um [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [nsu::um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc nsu::macros {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command nsu::by_name $found]
}

proc nsu::by_name {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc nsu::ports {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [string match $pattern [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return [lsort -dictionary -command nsu::by_bit $found]
}

# Bus bits in index order, so that a bus lies in order along its edge
proc nsu::by_bit {a b} {
  set name_a [$a getName]
  set name_b [$b getName]
  set bit_a -1
  set bit_b -1
  regexp {^(.*)\[(\d+)\]$} $name_a -> name_a bit_a
  regexp {^(.*)\[(\d+)\]$} $name_b -> name_b bit_b
  set order [string compare $name_a $name_b]
  if {$order != 0} {
    return $order
  }
  return [expr {$bit_a - $bit_b}]
}

# ------------------------------------------------------------------------------
# Gate enables held at 1
# ------------------------------------------------------------------------------
# OpenSTA passes no rising edge through an ICG whose ENA or SE a mode holds at
# 1, which would leave its registers without a clock, so such pins are
# released to X for the flow's own reports. Returns the released pins.
proc nsu::release_gate_enables {} {
  set released {}
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
    foreach pin_name {ENA SE} {
      set pin [get_pins -quiet "[get_full_name $cell]/$pin_name"]
      if {$pin ne "" && [sta::pin_sim_logic_value $pin] eq "1"} {
        set_logic_dc $pin
        lappend released [get_full_name $pin]
      }
    }
  }
  return $released
}
