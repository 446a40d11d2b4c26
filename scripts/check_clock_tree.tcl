# ==============================================================================
# check_clock_tree.tcl : clock cell placement and latency of nsu
# ==============================================================================
set root [file normalize [file dirname [info script]]/..]
source $root/flow/setup.tcl

set report_file $::env(NSU_CLOCK_REPORT)
file mkdir [file dirname $report_file]
set report [open $report_file w]
set failures 0

proc say {text} {
  global report
  puts $text
  puts $report $text
}
proc fail {text} {
  global failures
  incr failures
  say "FAIL  $text"
}
proc pass {text} {
  say "ok    $text"
}
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------
set reach_max [env_or NSU_CLOCK_REACH 30.0]
set slew_max 60.0
set port_share 0.05
set corners {slow fast}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(NSU_ODB)
set block [ord::get_db_block]
set spef [env_or NSU_SPEF ""]
say "database   $::env(NSU_ODB)"
say "parasitics [expr {$spef eq "" ? "placement estimate, clock wires on M5" : $spef}]"
say "corners    $corners (the flow loads no typical corner)"
say [format "reach      %.1f um from a clock driver to the box of its sinks" $reach_max]
say [format "slew       %.0f ps at TT, counted at each loaded corner" $slew_max]
say "ports      port registers take D or SI from a budgeted port, or drive one from Q or QN, through logic only"
say ""

# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------
# The network is traced from the clock ports through every cell that is not a
# register or a macro, which takes in buffers, inverters, the clock gates and
# the fabric clock mux. Each net is tagged with its tree: the group gate above
# it, the fabric mux, or the clock port itself.
proc register_master {master} {
  return [regexp {^(SDF|DFF|DLL|DHL|DLH)} [$master getName]]
}

set mux_name u_test_clocks.u_fab_mux.u_mux
set pending {}
foreach port {clk fab_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "clock port $port is missing or unconnected"
    continue
  }
  set net [$bterm getNet]
  set net_level([$net getName]) 0
  set net_tree([$net getName]) [expr {$port eq "clk" ? "clk ungated" : "fabric"}]
  lappend pending $net
}

set clock_cells {}
set registers {}
set macro_sinks 0
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  set level $net_level([$net getName])
  set tree $net_tree([$net getName])
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr macro_sinks
      continue
    }
    if {[register_master $master]} {
      if {![info exists register_tree($name)]} {
        set register_tree($name) $tree
        set register_pin($name) $iterm
        lappend registers $inst
      }
      continue
    }
    if {[info exists cell_level($name)]} {
      continue
    }
    set cell_level($name) [expr {$level + 1}]
    set cell_tree($name) $tree
    lappend clock_cells $inst
    set out_tree $tree
    if {[regexp {^u_test_clocks\.u_gate(\d)\.u_icg$} $name -> group]} {
      set out_tree "group $group"
    } elseif {$name eq $mux_name} {
      set out_tree fabric
    }
    foreach out [$inst getITerms] {
      set out_net [$out getNet]
      if {[$out isOutputSignal] && $out_net ne "NULL" && ![info exists net_level([$out_net getName])]} {
        set net_level([$out_net getName]) [expr {$level + 1}]
        set net_tree([$out_net getName]) $out_tree
        lappend pending $out_net
      }
    }
  }
}

# Nets marked CLOCK that the trace missed still count, with their drivers.
set untraced 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [info exists net_level([$net getName])]} {
    continue
  }
  incr untraced
  set net_level([$net getName]) -1
  set net_tree([$net getName]) untraced
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![info exists cell_level([$inst getName])]} {
      set cell_level([$inst getName]) -1
      set cell_tree([$inst getName]) untraced
      lappend clock_cells $inst
    }
  }
}

set dummy_loads 0
set depth 0
foreach inst $clock_cells {
  set driven 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set driven 1
    }
  }
  set master [[$inst getMaster] getName]
  if {!$driven} {
    set cell_kind([$inst getName]) load
    incr dummy_loads
  } elseif {[string match ICG* $master]} {
    set cell_kind([$inst getName]) gate
  } elseif {[regexp {^(INV|CKINV)} $master]} {
    set cell_kind([$inst getName]) inverter
  } elseif {[regexp {^(BUF|HB)} $master]} {
    set cell_kind([$inst getName]) buffer
  } else {
    set cell_kind([$inst getName]) other
  }
  set depth [expr {max($depth, $cell_level([$inst getName]))}]
}
say [format "clock cells %d (%d dummy loads), %d levels, %d registers, %d macro clock pins, %d CLOCK nets off the trace" \
  [llength $clock_cells] $dummy_loads $depth [llength $registers] $macro_sinks $untraced]
if {[llength $registers] == 0} {
  fail "no register found on the clock network"
}

# ------------------------------------------------------------------------------
# Clock cells on the core rows
# ------------------------------------------------------------------------------
lassign [nsu::core] x0 y0 x1 y1 xn yn
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_spans([$box yMin]) [list [$box xMin] [$box xMax]]
  set row_height [expr {max($row_height, [$box yMax] - [$box yMin])}]
}
if {$row_height == 0} {
  fail "the database has no rows"
  set row_height 1
}

proc on_rows {box} {
  upvar 1 row_spans row_spans row_height row_height
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    if {![info exists row_spans($y)]} {
      return 0
    }
    set inside 0
    foreach span $row_spans($y) {
      lassign $span left right
      if {[$box xMin] >= $left && [$box xMax] <= $right} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      return 0
    }
  }
  return 1
}

set misplaced {}
foreach inst $clock_cells {
  set box [$inst getBBox]
  set left [nsu::um [$box xMin]]
  set bottom [nsu::um [$box yMin]]
  set right [nsu::um [$box xMax]]
  set top [nsu::um [$box yMax]]
  set where ""
  if {![$inst isPlaced]} {
    set where "not placed"
  } elseif {$right > $xn + 0.001 && $top > $yn + 0.001} {
    set where "in the notch"
  } elseif {$left < $x0 - 0.001 || $bottom < $y0 - 0.001 || $right > $x1 + 0.001 || $top > $y1 + 0.001} {
    set where "outside the core"
  } elseif {![on_rows $box]} {
    set where "off the rows"
  }
  if {$where ne ""} {
    lappend misplaced [list [$inst getName] [[$inst getMaster] getName] $left $bottom $where]
    set offender([$inst getName]) 1
  }
}

say ""
say "Clock cells off the core rows"
if {[llength $misplaced] == 0} {
  pass "all [llength $clock_cells] clock cells stand inside the rows of the L"
} else {
  set in_notch [llength [lsearch -all -exact -index 4 $misplaced "in the notch"]]
  fail "[llength $misplaced] clock cells stand outside the rows of the L ($in_notch in the notch)"
  say [format "      %-44s %-24s %9s %9s  %s" cell master "x um" "y um" where]
  set ordered {}
  foreach where {"in the notch" "outside the core" "not placed" "off the rows"} {
    lappend ordered {*}[lsearch -all -inline -exact -index 4 $misplaced $where]
  }
  foreach item $ordered {
    lassign $item name master left bottom where
    say [format "      %-44s %-24s %9.3f %9.3f  %s" $name $master $left $bottom $where]
  }
}

# ------------------------------------------------------------------------------
# Driver distance to the sinks
# ------------------------------------------------------------------------------
# The distance runs from the centre of the driving cell to the nearest point of
# the box around its sinks' pins, so a driver among its sinks stands at 0.
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [nsu::inst_xy [$iterm getInst]]
  }
  return [list [nsu::um $x] [nsu::um $y]]
}

set far {}
set far_lines {}
set reaches {}
set driven_nets 0
foreach inst $clock_cells {
  lassign [nsu::inst_xy $inst] driver_x driver_y
  foreach out [$inst getITerms] {
    set net [$out getNet]
    if {![$out isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set box_left 1e9
    set box_bottom 1e9
    set box_right -1e9
    set box_top -1e9
    set sinks 0
    set longest 0.0
    set longest_sink ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [pin_xy $iterm] x y
      set length [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$length > $longest} {
        set longest $length
        set longest_sink [[$iterm getInst] getName]
      }
      set box_left [expr {min($box_left, $x)}]
      set box_bottom [expr {min($box_bottom, $y)}]
      set box_right [expr {max($box_right, $x)}]
      set box_top [expr {max($box_top, $y)}]
      incr sinks
    }
    if {$sinks == 0} {
      continue
    }
    incr driven_nets
    lappend reaches [list [$inst getName] $cell_level([$inst getName]) $sinks $longest $longest_sink]
    set dx [expr {max(0.0, $box_left - $driver_x, $driver_x - $box_right)}]
    set dy [expr {max(0.0, $box_bottom - $driver_y, $driver_y - $box_top)}]
    set distance [expr {$dx + $dy}]
    if {$distance > $reach_max} {
      lappend far [list [$net getName] [$inst getName] $cell_level([$inst getName]) $sinks $driver_x $driver_y \
        $box_left $box_bottom $box_right $box_top $distance]
      set near_x [expr {min(max($driver_x, $box_left), $box_right)}]
      set near_y [expr {min(max($driver_y, $box_bottom), $box_top)}]
      lappend far_lines [list $driver_x $driver_y $near_x $near_y]
    }
  }
}

say ""
say "Clock drivers far from their sinks"
if {[llength $far] == 0} {
  pass [format "every one of %d clock nets has its driver within %.1f um of its sinks" $driven_nets $reach_max]
} else {
  set far [lsort -real -decreasing -index 10 $far]
  fail [format "%d of %d clock nets have their driver over %.1f um from their sinks, worst %.1f um" \
    [llength $far] $driven_nets $reach_max [lindex $far 0 10]]
  say [format "      %-36s %-5s %5s  %-16s %-30s %8s" driver level sinks "driver um" "sink box um" "um"]
  foreach item $far {
    lassign $item net name level sinks driver_x driver_y box_left box_bottom box_right box_top distance
    say [format "      %-36s %-5d %5d  (%5.1f, %5.1f)   (%5.1f..%5.1f, %5.1f..%5.1f) %8.1f" \
      $name $level $sinks $driver_x $driver_y $box_left $box_right $box_bottom $box_top $distance]
    set offender($name) 1
  }
}

# A driver inside a wide box can still be far from some of its sinks, so the
# longest single reaches are listed as well, without a limit.
say ""
say "Longest driver-to-sink distances, not judged"
say [format "      %-36s %-5s %5s %8s  %s" driver level sinks "um" "farthest sink"]
foreach item [lrange [lsort -real -decreasing -index 3 $reaches] 0 9] {
  lassign $item name level sinks longest sink
  say [format "      %-36s %-5d %5d %8.1f  %s" $name $level $sinks $longest $sink]
}

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------
# The functional constraints give each register one clock. The derates are
# taken off, so that the arrivals are nominal at each corner.
set ::clock_tree_built 1
read_sdc $::env(NSU_MODE_SDC_DIR)/nsu_func.sdc
nsu::release_gate_enables
unset_timing_derate
if {$spef ne ""} {
  read_spef $spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Arrivals and slews at the register clock pins
# ------------------------------------------------------------------------------
# The arrival is the late rise arrival of the rising clock edge at one corner,
# read from report_arrival, the only per-corner arrival query of this OpenSTA.
foreach corner $corners {
  array set keys [list -scenes $corner]
  set scenes($corner) [sta::parse_scenes_or_all keys]
}

set unread 0
foreach inst $registers {
  set name [$inst getName]
  set pin [sta::find_pin [$register_pin($name) getName]]
  if {$pin eq "NULL" || $pin eq ""} {
    incr unread
    continue
  }
  set expected [expr {$register_tree($name) eq "fabric" ? "fab_clk" : "clk"}]
  foreach corner $corners {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 3 $pin
    set text [sta::redirect_string_end]
    set arrival ""
    foreach line [split $text "\n"] {
      if {[regexp {^\((\S+) \^\) r\s+(\S+):(\S+)} $line -> clock early late] && $clock eq $expected
          && [string is double -strict $late]} {
        set arrival $late
      }
    }
    if {$arrival eq ""} {
      incr unread
      if {$unread <= 5} {
        say "      no $expected arrival at [$register_pin($name) getName] ($corner): [string trim $text]"
      }
      continue
    }
    set arrival_of($corner,$name) $arrival
    set slew 0.0
    foreach vertex [sta::Pin_vertices $pin] {
      foreach edge {rise fall} {
        set value [$vertex slew_scenes_string $edge $scenes($corner) max 0 3]
        if {[string is double -strict $value]} {
          set slew [expr {max($slew, $value)}]
        }
      }
    }
    set slew_of($corner,$name) $slew
  }
}
say ""
if {$unread > 0} {
  fail "$unread register clock pins have no clock arrival to read"
}

# ------------------------------------------------------------------------------
# Insertion delay, skew and slew by tree
# ------------------------------------------------------------------------------
set trees {}
foreach inst $registers {
  set tree $register_tree([$inst getName])
  if {$tree ni $trees} {
    lappend trees $tree
  }
  lappend tree_registers($tree) [$inst getName]
}
set trees [lsort $trees]

foreach corner $corners {
  say ""
  say "Clock latency at the $corner corner, nominal, at register clock pins (ps)"
  say [format "      %-12s %9s %8s %8s %8s %8s %10s %8s  %s" tree registers min mean max skew "worst slew" \
    "> $slew_max" "worst slew pin"]
  foreach tree $trees {
    set values {}
    set worst_slew 0.0
    set worst_pin ""
    set over 0
    foreach name $tree_registers($tree) {
      if {![info exists arrival_of($corner,$name)]} {
        continue
      }
      lappend values $arrival_of($corner,$name)
      if {$slew_of($corner,$name) > $worst_slew} {
        set worst_slew $slew_of($corner,$name)
        set worst_pin $name
      }
      if {$slew_of($corner,$name) > $slew_max} {
        incr over
      }
    }
    if {[llength $values] == 0} {
      continue
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    say [format "      %-12s %9d %8.1f %8.1f %8.1f %8.1f %10.1f %8d  %s" $tree [llength $values] $low $mean $high \
      [expr {$high - $low}] $worst_slew $over $worst_pin]
  }
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------
# A port register is a register whose D or SI pin is reached from a port with
# a budget, or whose Q or QN reaches one, through combinational cells alone.
# Clock, reset and static test pins are left out, because they reach every
# register. Each port group is measured against the mean of every port
# register that shares its reference: the budgets on clk count from one mean,
# and the scan ports, which are timed against the shift clocks, from a mean of
# their own. The scan registers take the core period's limit, because in
# capture they launch and capture on clk. The fabric registers at chain ends
# run on fab_clk in this reading and are left out of the scan row.
proc combinational {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![register_master $master] && ![string match ICG* [$master getName]]}]
}

proc fanout_registers {net} {
  upvar 1 seen seen found found
  if {[info exists seen([$net getName])]} {
    return
  }
  set seen([$net getName]) 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[register_master [$inst getMaster]]} {
      if {[[$iterm getMTerm] getName] in {D SI}} {
        set found([$inst getName]) 1
      }
    } elseif {[combinational $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          fanout_registers [$out getNet]
        }
      }
    }
  }
}

proc fanin_registers {net} {
  upvar 1 seen seen found found
  if {[info exists seen([$net getName])]} {
    return
  }
  set seen([$net getName]) 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[register_master [$inst getMaster]]} {
      set found([$inst getName]) 1
    } elseif {[combinational $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          fanin_registers [$input getNet]
        }
      }
    }
  }
}

set port_groups {
  integrator  {upd_*}                clk      clk      1250.0
  router      {dep_* arr_*}          clk      clk      1250.0
  list        {lst_*}                clk      clk      1250.0
  AHB-Lite    {ahb_*}                fab_clk  fab_clk  2000.0
  scan        {scan_in* scan_out*}   clk      scan     1250.0
}
foreach {group patterns clock reference group_period} $port_groups {
  array unset seen
  array unset found
  set ports 0
  foreach pattern $patterns {
    foreach bterm [nsu::ports $pattern] {
      incr ports
      set net [$bterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[$bterm getIoType] eq "INPUT"} {
        fanout_registers $net
      } else {
        fanin_registers $net
      }
    }
  }
  set port_registers($group) {}
  set other_clock($group) 0
  foreach name [lsort [array names found]] {
    if {[info exists register_tree($name)] && ($register_tree($name) eq "fabric") == ($clock eq "fab_clk")} {
      lappend port_registers($group) $name
    } else {
      incr other_clock($group)
    }
  }
  if {$ports == 0 || [llength $port_registers($group)] == 0} {
    fail "port group $group ($patterns): $ports ports, [llength $port_registers($group)] port registers"
  }
  lappend reference_registers($reference) {*}$port_registers($group)
}

foreach corner $corners {
  say ""
  say "Port registers against their mean arrival at the $corner corner (ps)"
  say [format "      %-11s %-9s %9s %8s %8s %8s %10s  %s" ports reference registers mean min max "worst off" \
    "worst register"]
  foreach {group patterns clock reference group_period} $port_groups {
    set values {}
    foreach name [lsort -unique $reference_registers($reference)] {
      if {[info exists arrival_of($corner,$name)]} {
        lappend values $arrival_of($corner,$name)
      }
    }
    if {[llength $values] == 0} {
      fail "no arrival at the port registers of $reference"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set limit [expr {$port_share * $group_period}]
    set low 1e9
    set high -1e9
    set worst 0.0
    set worst_name ""
    set over 0
    set count 0
    foreach name $port_registers($group) {
      if {![info exists arrival_of($corner,$name)]} {
        continue
      }
      incr count
      set arrival $arrival_of($corner,$name)
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
      set off [expr {$arrival - $mean}]
      if {abs($off) > abs($worst)} {
        set worst $off
        set worst_name $name
      }
      if {abs($off) > $limit} {
        incr over
      }
    }
    set note [format "%d over %.1f" $over $limit]
    if {$other_clock($group) > 0} {
      append note ", $other_clock($group) on the other clock left out"
    }
    say [format "      %-11s %-9s %9d %8.1f %8.1f %8.1f %+10.1f  %s (%s)" $group $reference $count $mean \
      $low $high $worst $worst_name $note]
  }
}

# ------------------------------------------------------------------------------
# Tree dump for the picture
# ------------------------------------------------------------------------------
set dump_file [env_or NSU_CLOCK_DUMP ""]
if {$dump_file ne ""} {
  set dump [open $dump_file w]
  puts $dump "database $::env(NSU_ODB)"
  puts $dump "core $x0 $y0 $x1 $y1 $xn $yn"
  puts $dump "reach $reach_max"
  foreach inst [nsu::macros *] {
    set box [$inst getBBox]
    puts $dump [format "macro %.3f %.3f %.3f %.3f" [nsu::um [$box xMin]] [nsu::um [$box yMin]] \
      [nsu::um [$box xMax]] [nsu::um [$box yMax]]]
  }
  foreach inst $registers {
    lassign [nsu::inst_xy $inst] x y
    puts $dump [format "register %.2f %.2f {%s}" $x $y $register_tree([$inst getName])]
  }
  foreach inst $clock_cells {
    set name [$inst getName]
    lassign [nsu::inst_xy $inst] x y
    set flagged [info exists offender($name)]
    puts $dump [format "cell %s %s %.3f %.3f %d %d {%s}" $name $cell_kind($name) $x $y $cell_level($name) $flagged \
      $cell_tree($name)]
    foreach out [$inst getITerms] {
      set net [$out getNet]
      if {![$out isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [info exists cell_kind([$load getName])] && $cell_kind([$load getName]) ne "load"} {
          lassign [nsu::inst_xy $load] load_x load_y
          puts $dump [format "edge %.3f %.3f %.3f %.3f %d %d" $x $y $load_x $load_y $cell_level($name) $flagged]
        }
      }
    }
  }
  foreach line $far_lines {
    puts $dump [format "far %.3f %.3f %.3f %.3f" {*}$line]
  }
  close $dump
  say ""
  say "tree dump  $dump_file"
}

say ""
say "check_clock_tree: $failures failed"
close $report
if {$failures > 0} {
  exit 1
}
