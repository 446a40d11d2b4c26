# ==============================================================================
# check_floorplan.tcl : floorplan and scan targets of a placed nsu
# ==============================================================================
set root [file normalize [file dirname [info script]]/..]
source $root/flow/setup.tcl

set failures 0
proc fail {text} {
  global failures
  incr failures
  puts "FAIL  $text"
}
proc pass {text} {
  puts "ok    $text"
}
proc near {a b {tolerance 0.1}} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
set start_utilization 0.54
set utilization_tolerance 0.01
set placed_utilization_max 0.70
set aspect 1.5
set aspect_tolerance 0.1
set edge_clearance 10.0
set channel_min 10.0
set signal_top M7
set supply_top M9
set group_share_max 0.27

# Orientation of each bank, so that its pins face the channel it shares
array set orientation {
  u_list0 MY  u_list1 MY  u_list2 R0  u_list3 R0
  u_pos0  MY  u_pos1  MY  u_pos2  R0  u_pos3  R0
  u_link0 MY  u_link1 R0  u_head  MY
}

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------
# The configuration includes one file of settings for each stage.
set settings [dict create]
set config_files [list $::env(NSU_CONFIG)]
while {[llength $config_files] > 0} {
  set config_files [lassign $config_files config_file]
  set config [open $config_file]
  foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
    if {[regexp {^\s*include\s+\$\(FLOW_DIR\)/(\S+)\s*$} $line -> included]} {
      lappend config_files [file join [file dirname $config_file] $included]
    }
  }
  close $config
}

foreach {name target} [list MAX_ROUTING_LAYER $signal_top NSU_UTILIZATION $start_utilization \
    NSU_ASPECT $aspect] {
  if {![dict exists $settings $name]} {
    fail "setting $name is missing from the flow configuration"
  } elseif {[dict get $settings $name] ne $target} {
    fail "setting $name is [dict get $settings $name], target $target"
  } else {
    pass "setting $name = $target"
  }
}

# ------------------------------------------------------------------------------
# Starting utilization, on the floorplan
# ------------------------------------------------------------------------------
proc areas {} {
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[nsu::um [$master getWidth]] * [nsu::um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER} &&
              ![string match DECAP* [$master getName]] && ![string match FILLER* [$master getName]]} {
      # Taps, filler and decap cells of the final database are no logic.
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

proc core_area {} {
  lassign [nsu::core] x0 y0 x1 y1 xn yn
  return [expr {($x1 - $x0) * ($y1 - $y0) - ($x1 - $xn) * ($y1 - $yn)}]
}

read_db $::env(NSU_ODB)
set block [ord::get_db_block]
lassign [areas] cells macros
set utilization [expr {($cells + $macros) / [core_area]}]
if {$::env(NSU_STAGE) eq "floorplan"} {
  if {abs($utilization - $start_utilization) > $utilization_tolerance} {
    fail [format "starting utilization %.1f%%, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $start_utilization}]]
  } else {
    pass [format "starting utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
      [expr {100 * $utilization}] $cells $macros [core_area]]
  }
} elseif {$utilization > $placed_utilization_max} {
  fail [format "placed utilization %.1f%% above %.0f%%" [expr {100 * $utilization}] [expr {100 * $placed_utilization_max}]]
} else {
  pass [format "placed utilization %.1f%% (cells %.0f um2, macros %.0f um2)" [expr {100 * $utilization}] $cells $macros]
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
lassign [nsu::core] x0 y0 x1 y1 xn yn
lassign [nsu::die] die_x0 die_y0 die_x1 die_y1 die_xn die_yn
set width [expr {$x1 - $x0}]
set height [expr {$y1 - $y0}]
if {abs($width / $height - $aspect) > $aspect_tolerance} {
  fail [format "outline %.2f by %.2f um is %.2f:1, target %.1f:1" $width $height [expr {$width / $height}] $aspect]
} else {
  pass [format "outline %.2f by %.2f um, %.2f:1" $width $height [expr {$width / $height}]]
}
if {![near [expr {$xn - $x0}] [expr {$width / 2}] 0.2] || ![near [expr {$yn - $y0}] [expr {$height / 2}] 0.2]} {
  fail [format "notch corner at (%.2f, %.2f) is not the centre of the core" $xn $yn]
} else {
  pass [format "notch is the northeast quarter, corner at (%.2f, %.2f)" $xn $yn]
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------
set in_notch 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set cx [nsu::um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set cy [nsu::um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$cx > $xn && $cy > $yn} {
    incr in_notch
  }
}
if {$in_notch > 0} {
  fail "$in_notch instances stand in the notch"
} else {
  pass "no instance in the notch"
}

set rows_in_notch 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[nsu::um [$box xMax]] > $xn + 0.01 && [nsu::um [$box yMin]] >= $yn - 0.01} {
    incr rows_in_notch
  }
}
if {$rows_in_notch > 0} {
  fail "$rows_in_notch rows reach into the notch"
} else {
  pass "no row in the notch"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set macro_boxes {}
foreach inst [nsu::macros *] {
  set box [$inst getBBox]
  lappend macro_boxes [list [$inst getName] [nsu::um [$box xMin]] [nsu::um [$box yMin]] \
    [nsu::um [$box xMax]] [nsu::um [$box yMax]]]
}
if {[llength $macro_boxes] != 11} {
  fail "[llength $macro_boxes] macros, target 11"
}

foreach macro $macro_boxes {
  lassign $macro name left bottom right top
  set bank [lindex [split $name .] 0]
  set inst [$block findInst $name]
  set orient [$inst getOrient]

  if {![info exists orientation($bank)]} {
    fail "$name is not a bank of the floorplan"
    continue
  }
  if {$orient ne $orientation($bank)} {
    fail "$name is $orient, target $orientation($bank)"
  }

  # Inside the L and clear of the notch
  if {$left < $x0 - 0.01 || $bottom < $y0 - 0.01 || $right > $x1 + 0.01 || $top > $y1 + 0.01
      || ($right > $xn + 0.01 && $top > $yn + 0.01)} {
    fail "$name lies outside the L-shaped core"
  }

  # Flush with each core edge or at least 10 um from it
  set east_gap [expr {($bottom < $yn ? $x1 : $xn) - $right}]
  set gaps [list west [expr {$left - $x0}] south [expr {$bottom - $y0}] \
    north [expr {($left < $xn ? $y1 : $yn) - $top}] east $east_gap]
  if {$top > $yn} {
    lappend gaps notch [expr {$xn - $right}]
  }
  if {$right > $xn} {
    lappend gaps notch [expr {$yn - $top}]
  }
  foreach {edge gap} $gaps {
    if {$gap > 0.1 && $gap < $edge_clearance - 0.01} {
      fail [format "%s stands %.2f um from the %s edge" $name $gap $edge]
    }
  }

  # The pin side faces a channel, not another macro or the core edge
  set pin_side [expr {$orient in {R0 MX} ? "west" : "east"}]
  set clear [expr {$pin_side eq "west" ? $left - $x0 : $east_gap}]
  foreach other $macro_boxes {
    lassign $other other_name other_left other_bottom other_right other_top
    if {$other_name eq $name || $other_top <= $bottom || $other_bottom >= $top} {
      continue
    }
    if {$pin_side eq "west" && $other_right <= $left} {
      set clear [expr {min($clear, $left - $other_right)}]
    }
    if {$pin_side eq "east" && $other_left >= $right} {
      set clear [expr {min($clear, $other_left - $right)}]
    }
  }
  if {$clear < $channel_min} {
    fail [format "%s faces %s with only %.2f um before the next macro or edge" $name $pin_side $clear]
  } else {
    pass [format "%s %s at (%.2f, %.2f), pins face %s over %.2f um" $name $orient $left $bottom $pin_side $clear]
  }
}

# ------------------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------------------
# Each rule names the edge as a line and the span along it. A pin lies inside
# the L with its outer side on the edge: its left side on the west edge, its
# right side on the notch's west-facing edge, its bottom on the south edge and
# its top on the north edge and on the notch's south-facing edge. Up to run
# F13 the rule for the notch's south-facing edge asked for the bottom, and so
# passed the arrival pins that pins.tcl drew inside the notch; with the top it
# fails on F13's final database and passes on F14's (runs/f14_route.rst).
proc edge_of {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [nsu::um [$box xMin]] [nsu::um [$box yMin]] [nsu::um [$box xMax]] [nsu::um [$box yMax]] \
    [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]]
}

set rules [list \
  upd_*       west        $die_x0 $die_y0 $die_y1 \
  lst_*       south       $die_y0 $die_x0 $die_xn \
  dep_*       notch_west  $die_xn $die_yn $die_y1 \
  arr_*       notch_south $die_yn $die_xn $die_x1 \
  ahb_*       north       $die_y1 $die_x0 $die_xn \
  irq         north       $die_y1 $die_x0 $die_xn \
  scan_*      north       $die_y1 $die_x0 $die_xn \
  test_mode   north       $die_y1 $die_x0 $die_xn \
  mbist_*     north       $die_y1 $die_x0 $die_xn \
  clk         north       $die_y1 [expr {$die_xn - 20}] $die_xn \
  rst_n       north       $die_y1 [expr {$die_xn - 20}] $die_xn \
  fab_clk     north       $die_y1 [expr {$die_xn - 20}] $die_xn \
  fab_rst_n   north       $die_y1 [expr {$die_xn - 20}] $die_xn]

set checked {}
foreach {pattern edge line from to} $rules {
  set wrong 0
  set count 0
  foreach bterm [nsu::ports $pattern] {
    lappend checked [$bterm getName]
    incr count
    lassign [edge_of $bterm] left bottom right top layer
    switch $edge {
      west        { set ok [expr {[near $left $line] && $bottom >= $from && $top <= $to}] }
      notch_west  { set ok [expr {[near $right $line] && $bottom >= $from && $top <= $to}] }
      south       { set ok [expr {[near $bottom $line] && $left >= $from && $right <= $to}] }
      notch_south { set ok [expr {[near $top $line] && $left >= $from && $right <= $to}] }
      north       { set ok [expr {[near $top $line] && $left >= $from && $right <= $to}] }
    }
    if {!$ok} {
      incr wrong
      if {$wrong <= 3} {
        fail [format "pin %s at (%.2f, %.2f) is not on the %s edge" [$bterm getName] $left $bottom $edge]
      }
    }
  }
  if {$count == 0} {
    fail "no pin matches $pattern"
  } elseif {$wrong == 0} {
    pass "$count pins $pattern on the $edge edge"
  }
}
foreach bterm [nsu::ports *] {
  if {[$bterm getName] ni $checked} {
    fail "pin [$bterm getName] has no edge rule"
  }
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
set tech [[ord::get_db] getTech]
set top_signal [[$tech findLayer $signal_top] getRoutingLevel]
set high 0
foreach bterm [nsu::ports *] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
        incr high
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    # dbWire has no shape list in Tcl, so the wire is decoded: each path,
    # junction or short names the layer of the segments that follow.
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                    $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
        if {[[$decoder getLayer] getRoutingLevel] > $top_signal} {
          incr high
          break
        }
      }
    }
  }
}
if {$high > 0} {
  fail "$high signal pins or wires above $signal_top"
} else {
  pass "signal pins and wires on $signal_top and below"
}

foreach net {VDD VSS} {
  set layers {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        lappend layers [[$wire getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  if {$supply_top ni $layers || "M8" ni $layers} {
    fail "$net grid has no M8 and $supply_top mesh (layers: $layers)"
  } else {
    pass "$net grid on $layers"
  }
}

# ------------------------------------------------------------------------------
# Scan groups
# ------------------------------------------------------------------------------
# Each chain is traced from its scan_in port through buffers, scan inputs and
# lockup latches to its scan_out port. A flop's group is found by tracing its
# clock pin up through buffers and clock gates to a group gate, or to the
# fabric test clock mux, which hangs on group 0.
proc buffer_like {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {"" ""}
    }
    set name [$driver getName]
    if {[regexp {^u_test_clocks\.u_gate(\d)\.u_icg$} $name -> group]} {
      return [list $group core]
    }
    if {$name eq "u_test_clocks.u_fab_mux.u_mux"} {
      return [list 0 fabric]
    }
    if {[buffer_like $driver]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return {"" ""}
    }
  }
  return {"" ""}
}

# The chain loads reached from a net through buffers: scan inputs, lockup
# data inputs and scan_out ports.
proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {[buffer_like $inst]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend loads {*}[chain_loads $out]
      }
    } elseif {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master])} {
      lappend loads $inst
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
      lappend loads [$bterm getName]
    }
  }
  return $loads
}

# Chains are stitched after global placement, so the floorplan has none.
if {$::env(NSU_STAGE) ne "floorplan"} {
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
      lassign [clock_group $inst] group_of([$inst getName]) domain_of([$inst getName])
    }
  }
  if {$scan_flops == 0} {
    fail "no scan flops"
  }

  set chains 0
  set chained 0
  set lockups 0
  for {set group 0} {$group < 4} {incr group} {
    set in_group($group) 0
  }
  for {set chain 0} {$chain < 16} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set loads [chain_loads [$bterm getNet]]
    set length 0
    set groups {}
    set previous_domain ""
    set ending ""
    while {[llength $loads] == 1} {
      set load [lindex $loads 0]
      if {[string match "scan_out*" $load]} {
        set ending $load
        break
      }
      set master [[$load getMaster] getName]
      if {[string match DLL* $master]} {
        incr lockups
        set loads [chain_loads [[$load findITerm Q] getNet]]
        set previous_domain ""
        continue
      }
      set name [$load getName]
      lappend groups $group_of($name)
      if {$previous_domain ne "" && $domain_of($name) ne $previous_domain} {
        fail "chain $chain passes from $previous_domain to $domain_of($name) at $name without a lockup latch"
      }
      set previous_domain $domain_of($name)
      if {[info exists seen([$load getName])]} {
        fail "chain $chain passes [$load getName] twice"
        break
      }
      set seen([$load getName]) $chain
      incr length
      set loads [chain_loads [[$load findITerm QN] getNet]]
    }
    set groups [lsort -unique $groups]
    if {$ending ne "scan_out\[$chain\]"} {
      fail "chain $chain from scan_in\[$chain\] ends after $length flops at '$ending' with [llength $loads] next loads"
      continue
    }
    if {[llength $groups] != 1 || [lindex $groups 0] != $chain / 4} {
      fail "chain $chain has flops of groups {$groups}, not only of group [expr {$chain / 4}]"
    }
    incr chains
    incr chained $length
    incr in_group([expr {$chain / 4}]) $length
  }
  if {$chains == 16 && $chained == $scan_flops} {
    pass "16 chains hold all $scan_flops scan flops, each within its group, with $lockups lockup latches"
  } else {
    fail "$chains of 16 chains traced, holding $chained of $scan_flops scan flops"
  }
  for {set group 0} {$group < 4} {incr group} {
    set share [expr {double($in_group($group)) / max(1, $scan_flops)}]
    if {$share > $group_share_max} {
      fail [format "group %d holds %.1f%% of the scan flops, above %.0f%%" $group [expr {100 * $share}] [expr {100 * $group_share_max}]]
    } else {
      pass [format "group %d holds %.1f%% of the scan flops" $group [expr {100 * $share}]]
    }
  }
}

puts "check_floorplan: $failures failed"
if {$failures > 0} {
  exit 1
}
