# ==============================================================================
# eco_clock_slew.tcl : clock-pin slews at the typical corner, in a session of
# their own
# ==============================================================================
# The specification bounds the slew at every clock pin at the typical corner,
# which the flow does not load (it repairs at the slow and the fast corner).
# This session reads the database, the typical Liberty, the constraints that
# the calling session wrote and the routed parasitics (or, at the global route
# stage, the global routes), and lists every clock pin of a register or a
# macro whose slew is over NSU_ECO_CLOCK_SLEW ps, with its slew. Clock gates and tree buffers are left out: they are no sinks of the
# tree, and a repeater in front of one would delay every register below it.
foreach lib $::env(NSU_ECO_TT_LIBS) {
  read_liberty $lib
}
read_db $::env(NSU_ECO_ODB)
read_sdc $::env(NSU_ECO_SDC)
if {$::env(NSU_ECO_SPEF) ne ""} {
  read_spef $::env(NSU_ECO_SPEF)
} else {
  # The global route stage: the routes that the database holds, with the
  # platform's layer resistance and capacitance.
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing
}
set_propagated_clock [all_clocks]

set threshold $::env(NSU_ECO_CLOCK_SLEW)
set out [open $::env(NSU_ECO_CLOCK_PINS) w]
set pins 0
set over 0
set worst 0.0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] ||
        !([$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL|DLH)} [$master getName]])} {
      continue
    }
    incr pins
    set slew [get_property [get_pins [$iterm getName]] slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $threshold} {
      puts $out [format "%s %.1f" [$iterm getName] $slew]
      incr over
    }
  }
}
if {$pins == 0} {
  utl::error FLW 953 "no clock pin found"
}
utl::info FLW 954 [format "typical corner: %d register and macro clock pins, %d over %.0f ps, worst %.1f ps" \
  $pins $over $threshold $worst]

# Tree cell inputs
# Only the Liberty limit (320 ps) holds inside the tree, and the flow's
# repairs leave clock nets alone. In run F16 one net of the tree,
# clknet_1_0_0_u_core_list.clk_south_regs (13 leaf buffers over 60 by 70 um,
# driven from its north end), read 233 to 322 ps at its leaf inputs at FF,
# and sign-off failed its slew check at FF. Such pins are listed too, over
# NSU_ECO_TREE_SLEW ps, so that the round puts a repeater among them.
set tree_threshold $::env(NSU_ECO_TREE_SLEW)
if {$tree_threshold > 0} {
  set tree_pins 0
  set tree_over 0
  set tree_worst 0.0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      incr tree_pins
      set slew [get_property [get_pins [$iterm getName]] slew_max]
      set tree_worst [expr {max($tree_worst, $slew)}]
      if {$slew > $tree_threshold} {
        puts $out [format "%s %.1f" [$iterm getName] $slew]
        incr tree_over
      }
    }
  }
  if {$tree_pins == 0} {
    utl::error FLW 993 "no clock tree cell input found"
  }
  utl::info FLW 994 [format "typical corner: %d tree cell inputs, %d over %.0f ps, worst %.1f ps" \
    $tree_pins $tree_over $tree_threshold $tree_worst]
}
close $out
