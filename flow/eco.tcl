# ==============================================================================
# eco.tcl : hold and setup ECO on the routed database, before finishing
# ==============================================================================
# Sourced as POST_DENSITY_FILL_TCL, with 5_route.odb loaded and copied to
# 6_1_fill.odb. The global route stage repairs setup only (grt_pre.tcl), so
# the hold misses that routing leaves, with extracted parasitics, are mended
# here: hold buffers at both corners, legalization of the new cells only, the
# wires of every net whose pins changed or moved destroyed and routed again.
# The result replaces 6_1_fill.odb, which the final report reads. The finish
# stage erases the other stages' variables, so the settings come under names
# of the project's own (config_finish.mk).
source $::env(NSU_FLOW_DIR)/setup.tcl

# OpenRCX leaves its RC network in the database that it reads, and the
# detailed router then counted 1.6 million violations at 30% of its first
# pass on the repaired database (runs F9 and F12). The extraction therefore
# runs in a separate session on a database written to disk.
proc nsu::eco_extract {odb tag} {
  set ::env(NSU_ECO_ODB) $odb
  set ::env(NSU_ECO_SPEF) $::env(RESULTS_DIR)/eco_$tag.spef
  exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
    $::env(NSU_FLOW_DIR)/eco_extract.tcl >& $::env(LOG_DIR)/6_1_extract_$tag.log
  nsu::eco_read_spef $tag
}

# One extraction serves both corners, read for each of them.
proc nsu::eco_read_spef {tag} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_$tag.spef
  }
}

proc nsu::eco_report {tag} {
  # The worst slacks first, since they build the timing graph that the
  # violator counts read.
  set setup_slack [sta::worst_slack -max]
  set hold_slack [sta::worst_slack -min]
  set hold [sta::endpoint_violation_count min]
  set setup [sta::endpoint_violation_count max]
  utl::info FLW 940 [format "ECO %s: worst setup %.1f ps, worst hold %.1f ps, %d setup and %d hold violators" \
    $tag $setup_slack $hold_slack $setup $hold]
  return $hold
}

# Location, orientation and footprint of every instance, so that the nets of
# new, moved and resized cells are found after legalization. The flavours of a
# cell share its footprint, so a change of threshold voltage alone leaves the
# cell locked and its wires standing.
proc nsu::eco_footprint {inst} {
  regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] "" footprint
  return $footprint
}

proc nsu::eco_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] \
      [list {*}[$inst getLocation] [$inst getOrient] [nsu::eco_footprint $inst]]
  }
  return $snapshot
}

proc nsu::eco_changed_nets {before} {
  set nets [dict create]
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [$inst getOrient] [nsu::eco_footprint $inst]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  utl::info FLW 941 "ECO: $changed new, moved or resized cells on [dict size $nets] nets"
  return [dict values $nets]
}

# ------------------------------------------------------------------------------
# Setup by threshold voltage
# ------------------------------------------------------------------------------
# repair_timing -setup on the routed database stopped with RSZ-0074 in its
# buffering moves (run F8), and without them it made no step in 17 minutes of
# a scratch test. The three flavours of each ASAP7 cell share one footprint, so
# a cell on a violating path goes one step faster (R to L, L to SL) in place,
# with no legalization and no new wire. Each round takes the worst path of
# every violating endpoint, up to NSU_ECO_VT_PATHS of them.
proc nsu::eco_faster_master {name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $name]} {
      set faster [string range $name 0 end-[string length $from]]$to
      if {[[ord::get_db] findMaster $faster] ne "NULL"} {
        return $faster
      }
    }
  }
  return ""
}

# The clock tree stays as built: a faster buffer there moves every sink below.
proc nsu::eco_drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc nsu::eco_vt_setup {rounds paths} {
  set block [ord::get_db_block]
  set swaps 0
  for {set round 0} {$round < $rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count $paths -endpoint_path_count 1 -slack_max 0]
    if {[llength $ends] == 0} {
      break
    }
    set insts [dict create]
    foreach end $ends {
      foreach pin [[$end path] pins] {
        set inst [$pin instance]
        if {$inst ne "NULL" && $inst ne ""} {
          dict set insts [get_full_name $inst] 1
        }
      }
    }
    set swapped 0
    foreach name [dict keys $insts] {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed] ||
          [nsu::eco_drives_clock $inst]} {
        continue
      }
      set faster [nsu::eco_faster_master [[$inst getMaster] getName]]
      if {$faster ne ""} {
        $inst swapMaster [[ord::get_db] findMaster $faster]
        incr swapped
      }
    }
    utl::info FLW 949 [format "ECO setup round %d: %d violating endpoints, worst %.1f ps, %d cells made faster" \
      $round [llength $ends] [sta::worst_slack -max] $swapped]
    incr swaps $swapped
    if {$swapped == 0} {
      break
    }
  }
  return $swaps
}

# ------------------------------------------------------------------------------
# Clock repeaters
# ------------------------------------------------------------------------------
# The tree builder sets some buffers of the gated branches at tap points that
# fall in the notch, and the legalizer moves them out of it, up to 80 um from
# their sinks (run F8: clkbuf_3_7__f__082342_ at (211, 91) um for registers at
# (126..137, 114..130) um). The global router takes such nets on M2 and M3,
# whose resistance made clock-pin slews of up to 0.48 ns at SS in F8's partial
# sign-off run. Each clock net with a sink over the threshold gets a repeater
# halfway along the path from its driver to those sinks, driving them.
proc nsu::eco_point_in_core {x y} {
  lassign [nsu::core] x0 y0 x1 y1 xn yn
  set x [expr {min(max($x, $x0 + 2.0), $x1 - 2.0)}]
  set y [expr {min(max($y, $y0 + 2.0), $y1 - 2.0)}]
  if {$x > $xn && $y > $yn} {
    # Out of the notch, across its nearer edge.
    if {$x - $xn < $y - $yn} {
      set x [expr {$xn - 2.0}]
    } else {
      set y [expr {$yn - 2.0}]
    }
  }
  return [list $x $y]
}

proc nsu::eco_pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [nsu::inst_xy [$iterm getInst]] x y
    return [list $x $y]
  }
  return [list [nsu::um $x] [nsu::um $y]]
}

proc nsu::eco_clock_repeaters {threshold buffer} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set slow {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        set pin [get_pins [$iterm getName]]
        if {[get_property $pin slew_max] > $threshold} {
          lappend slow $iterm
        }
      }
    }
    if {$driver eq "" || [llength $slow] == 0} {
      continue
    }
    lassign [nsu::eco_pin_xy $driver] xd yd
    set xc 0.0
    set yc 0.0
    set pins {}
    foreach iterm $slow {
      lassign [nsu::eco_pin_xy $iterm] x y
      set xc [expr {$xc + $x / [llength $slow]}]
      set yc [expr {$yc + $y / [llength $slow]}]
      lappend pins [get_pins [$iterm getName]]
    }
    # Halfway along the path that leaves the notch's corner outside: first
    # across and then up or down, or the other way round.
    set half [expr {(abs($xc - $xd) + abs($yc - $yd)) / 2}]
    lassign [nsu::core] x0 y0 x1 y1 xn yn
    set across_first [expr {!($xc > $xn && $yd > $yn)}]
    if {$across_first} {
      if {abs($xc - $xd) >= $half} {
        set x [expr {$xd + ($xc > $xd ? $half : -$half)}]
        set y $yd
      } else {
        set x $xc
        set y [expr {$yd + ($yc > $yd ? 1 : -1) * ($half - abs($xc - $xd))}]
      }
    } else {
      if {abs($yc - $yd) >= $half} {
        set x $xd
        set y [expr {$yd + ($yc > $yd ? $half : -$half)}]
      } else {
        set x [expr {$xd + ($xc > $xd ? 1 : -1) * ($half - abs($yc - $yd))}]
        set y $yc
      }
    }
    lassign [nsu::eco_point_in_core $x $y] x y
    set name eco_clkbuf_$count
    insert_buffer -buffer_cell $buffer -load_pins $pins -location [list $x $y] \
      -buffer_name $name -net_name eco_clknet_$count
    # insert_buffer may number the names that it is given, so the new net is
    # found from a sink.
    set new_net [[lindex $slow 0] getNet]
    $new_net setSigType CLOCK
    utl::info FLW 947 [format "ECO: repeater at (%.1f, %.1f) um drives %d sinks of %s on %s" \
      $x $y [llength $pins] [$net getName] [$new_net getName]]
    incr count
  }
  utl::info FLW 948 "ECO: $count clock repeaters"
  return $count
}

# ------------------------------------------------------------------------------
# Detailed route with pin access retries
# ------------------------------------------------------------------------------
# On the repaired database the router stopped with DRT-1231 (a pin without an
# access point) on scan enable pins of registers whose nets were not touched,
# next to new hold buffers (run F12). Those nets lose their wires and get a
# global route of their own, and the route starts again.
proc nsu::eco_detailed_route {droute_args attempts} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$droute_args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set nets [dict create]
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
      set iterm [$block findITerm [string map {\\ ""} $pin]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
    if {$attempt >= $attempts || [dict size $nets] == 0} {
      utl::error FLW 951 "ECO detailed route failed: $message"
    }
    utl::warn FLW 952 "ECO: pins without access point on [dict size $nets] nets, routing them again"
    global_route -start_incremental
    foreach net [dict values $nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      grt::add_net_to_route $net
    }
    global_route -end_incremental
  }
}

set_propagated_clock [all_clocks]
nsu::eco_extract $::env(RESULTS_DIR)/5_route.odb routed
set hold_violators [nsu::eco_report routed]
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1

if {!$::env(NSU_ECO_REPAIR)} {
  utl::warn FLW 946 "ECO repair switched off: $hold_violators hold violators stand"
} else {
  if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
  }
  set before [nsu::eco_snapshot]
  remove_fillers
  global_route -start_incremental
  if {$::env(NSU_ECO_PLACEMENT_RC)} {
    # The resizer estimates every net that it changes from placement, and the
    # extracted parasitics are read again for all the others.
    estimate_parasitics -placement
    nsu::eco_read_spef routed
  }
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  # In shift and capture the resets drive the synchronous resets of every
  # register through the bypass, bounded to one core period from the pin. The
  # reset tree took 1.079 ns of it at SS (run F8, sign-off run sdc9, in which
  # the resets were timed as inputs on clk and missed by 49 ps on 57
  # endpoints). For the repair only, the bound is tightened to
  # NSU_ECO_RESET_BOUND ps, so that the tree keeps a margin under either
  # reading; the final report and sign-off read their own constraints.
  set_max_delay -ignore_clock_latency $::env(NSU_ECO_RESET_BOUND) -from [get_ports {rst_n fab_rst_n}]
  set start [clock seconds]
  nsu::eco_clock_repeaters $::env(NSU_ECO_CLOCK_SLEW) $::env(NSU_ECO_CLOCK_BUFFER)
  # Data slew and capacitance after routing (F8: 281 data pins over the slew
  # limit at SS, on nets with long wires around the inner corner).
  repair_design -slew_margin $::env(NSU_ECO_SLEW_MARGIN) -cap_margin $::env(NSU_ECO_SLEW_MARGIN)
  # Setup by sizing only: the buffering moves read the global routes of nets
  # that the detailed router has wired, and in F8 they stopped with RSZ-0074
  # (found route to 1 pins, expected 6).
  if {$::env(NSU_ECO_SETUP)} {
    nsu::eco_vt_setup $::env(NSU_ECO_VT_ROUNDS) $::env(NSU_ECO_VT_PATHS)
  }
  # The platform bars the HB delay cells with every *xp* cell. They give three
  # to four times a BUFx2's delay in about its area, so each hold miss of up
  # to 150 ps takes a few cells instead of ten.
  unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
  repair_timing -hold -hold_margin $::env(NSU_ECO_HOLD_MARGIN) -verbose
  utl::info FLW 945 "ECO repair took [expr {[clock seconds] - $start}] s"
  nsu::eco_report repaired
  # Unchanged cells are locked so that the legalizer moves new and resized ones
  # only.
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]] &&
        [lindex [dict get $before [$inst getName]] 3] eq [nsu::eco_footprint $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[catch {detailed_placement} message]} {
    utl::warn FLW 943 "ECO detailed placement failed ($message), trying a wider displacement"
    detailed_placement -max_displacement {2000 400}
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  # New cells come without supply connections, and the router reads their
  # rails as unconnected shapes over the grid's M1 and M2 rails.
  global_connect
  set changed [nsu::eco_changed_nets $before]
  foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  # Every net of the routed database keeps the guides of the global route
  # stage. With them, the detailed router routed every net again over the
  # wires that stand (run F9's first finish: 1.6 million violations at 30% of
  # the first pass, 35 GB). Only the changed nets keep their guides.
  set keep [dict create]
  foreach net $changed {
    dict set keep [$net getName] 1
  }
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {![dict exists $keep [$net getName]] && [$net getWire] ne "NULL"} {
      $net clearGuides
      incr cleared
    }
  }
  utl::info FLW 950 "ECO: guides cleared on $cleared routed nets, kept on [dict size $keep] changed nets"

  set droute_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
  nsu::eco_detailed_route $droute_args $::env(NSU_ECO_ROUTE_ATTEMPTS)
  set rounds 1
  while {[check_antennas] && $rounds < $::env(NSU_ECO_ANTENNA_ROUNDS)} {
    repair_antennas
    nsu::eco_detailed_route $droute_args $::env(NSU_ECO_ROUTE_ATTEMPTS)
    incr rounds
  }
  if {![design_is_routed]} {
    utl::error FLW 944 "ECO left unrouted nets"
  }
  filler_placement $::env(NSU_FILL_CELLS)
  check_placement
  global_connect

  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  nsu::eco_extract $::env(RESULTS_DIR)/6_1_fill.odb eco
  nsu::eco_report eco
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1
}
