# ==============================================================================
# grt_pre.tcl : global route stage settings, clock round and hold repair
# ==============================================================================
source $::env(NSU_FLOW_DIR)/setup.tcl
source $::env(NSU_FLOW_DIR)/eco_procs.tcl

# Setup is repaired here to a margin for what detailed routing takes off. Run
# F8's worst setup fell from +8.4 ps at global route to -44.8 ps on the routed
# database (a clock-gate enable, close_index[1] to _152011_/ENA), so this stage
# aims 40 ps above zero.
set ::env(SETUP_SLACK_MARGIN) 40

# Data slew is repaired with a wider margin here than at placement (20%). Run
# F13's only net over the 0.32 ns limit at sign-off, net11574 (a BUFx5 to 49
# loads over 33 x 20 um), read 0.244 ns at SS on its global routes and 0.348
# ns on its routed wires (F13's global-route and final databases, probe with
# the slow Liberty), 43% more, so this stage aims 30% under the limit.
set ::env(SLEW_MARGIN) 30

# Hold is repaired at the tree stage with a 10 ps margin, and again here, on
# the global routes, with NSU_GRT_HOLD_MARGIN ps. Up to run F13 this stage
# left hold alone, since every hold buffer sent its nets through the router
# again (about 6 s an endpoint in run F4, 1,565 endpoints, most behind clock
# leaves that detoured round the macros). Those detours were the cause of most
# of F13's hold misses at sign-off (-114.7 ps at FF on 598 endpoints); with the
# clock round below taking them out first, what is left is repaired here,
# where the detailed router still routes each new buffer once.
set ::env(HOLD_SLACK_MARGIN) $::env(NSU_GRT_HOLD_MARGIN)

# ------------------------------------------------------------------------------
# Clock round, on the global routes
# ------------------------------------------------------------------------------
# The specification bounds the slew at every register clock pin at the typical
# corner (60 ps). In run F13, 283 of 14,430 clock pins broke it on the routed
# database (worst 249.8 ps, u_link_arbiter.hold_word[31]), on leaf nets that
# the global router took round the link and list banks on M2 and M3: the
# legalizer had left their drivers at the macros' edges with the registers
# across the macro, and the router gives the clock layers (M4 to M7) only to
# the nets above the leaves. The global routes show the same: 298 pins over
# 60 ps at the typical corner on F13's global route, and 0 once the routed
# ECO's clock round had been applied to it (probe, runs/f13_eco.rst). That
# round now runs here, ahead of the stock repair, so the detailed router routes
# its result once:
#   - clock pins over NSU_GRT_CLOCK_SLEW ps at the typical corner are read in a
#     session of their own (eco_clock_slew.tcl, with the typical Liberty, on
#     the database written after the first global route);
#   - a leaf driver over NSU_GRT_CLOCK_REACH um from the centre of its sinks
#     moves there, or else a repeater at the centre of the slow sinks drives
#     them (nsu::eco_clock_repeaters);
#   - a port register later than NSU_GRT_PORT_SKEW ps at the slow corner takes
#     its clock one buffer level higher (nsu::eco_port_skew);
#   - only new and moved cells are legalized, and only their nets are routed
#     again.
# The stock stage calls repair_design_helper straight after the first global
# route and its parasitics, so the round runs ahead of it there.
proc nsu::grt_clock_pins {tag threshold {tree 0}} {
  orfs_write_db $::env(RESULTS_DIR)/5_0_grt_$tag.odb
  set pins [nsu::eco_clock_pins_over $::env(RESULTS_DIR)/5_0_grt_$tag.odb grt_$tag $threshold 0 $tree]
  file delete $::env(RESULTS_DIR)/5_0_grt_$tag.odb
  return $pins
}

# The port registers' arrivals against the mean, at the slow corner alone
# (eco_port_arrivals.tcl), on the global routes.
proc nsu::grt_port_offsets {tag} {
  orfs_write_db $::env(RESULTS_DIR)/5_0_grt_ports_$tag.odb
  set offsets [nsu::eco_port_offsets $::env(RESULTS_DIR)/5_0_grt_ports_$tag.odb grt_$tag 0]
  file delete $::env(RESULTS_DIR)/5_0_grt_ports_$tag.odb
  return $offsets
}

proc nsu::grt_clock_round {} {
  set start [clock seconds]
  set slow [nsu::grt_clock_pins before $::env(NSU_GRT_CLOCK_SLEW) $::env(NSU_GRT_TREE_SLEW)]
  set offsets [nsu::grt_port_offsets before]
  # insert_buffer -location needs the detailed placer's grid, which this
  # session builds on its first legalization.
  detailed_placement
  set before [nsu::eco_snapshot]
  set ::nsu::eco_extra_nets {}
  global_route -start_incremental
  set tree [dict create]
  set registers [dict create]
  dict for {pin slew} $slow {
    set iterm [[ord::get_db_block] findITerm $pin]
    if {$iterm ne "NULL" && [regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      dict set tree $pin $slew
    } else {
      dict set registers $pin $slew
    }
  }
  nsu::eco_clock_repeaters $tree $::env(NSU_GRT_CLOCK_BUFFER) $::env(NSU_GRT_CLOCK_REACH) 1
  nsu::eco_clock_repeaters $registers $::env(NSU_GRT_CLOCK_BUFFER) $::env(NSU_GRT_CLOCK_REACH)
  nsu::eco_port_skew $::env(NSU_GRT_PORT_SKEW) $offsets $::env(NSU_GRT_CLOCK_REACH)
  nsu::eco_tie_cells $::env(NSU_GRT_TIE_REACH)
  # Unchanged cells are locked, so that the legalizer moves only the new and
  # moved ones.
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]] &&
        [lindex [dict get $before [$inst getName]] 3] eq [nsu::eco_footprint $inst] &&
        [lrange [dict get $before [$inst getName]] 0 1] eq [$inst getLocation]} {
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
  set changed [lsort -unique [concat [nsu::eco_changed_nets $before] $::nsu::eco_extra_nets]]
  foreach net $changed {
    grt::add_net_to_route $net
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_round.rpt
  estimate_parasitics -global_routing
  # The round's result, read the same way, and the port registers against
  # the mean (a bound of 1000 ps moves nothing).
  nsu::grt_clock_pins after $::env(NSU_GRT_CLOCK_SLEW) $::env(NSU_GRT_TREE_SLEW)
  nsu::grt_clock_pins limit 60
  nsu::eco_port_skew 1000 [nsu::grt_port_offsets after]
  utl::info FLW 970 "global route clock round took [expr {[clock seconds] - $start}] s"
}

if {![info exists ::nsu::stock_repair_design_helper]} {
  set ::nsu::stock_repair_design_helper 1
  rename ::repair_design_helper ::nsu::stock_repair_design_helper
  proc ::repair_design_helper {} {
    nsu::grt_clock_round
    nsu::stock_repair_design_helper
  }
}

# ------------------------------------------------------------------------------
# Timing repair: margins from the last run's drift, slew, residue
# ------------------------------------------------------------------------------
# Run F14 showed where the global routes mislead (scripts/drift_probe.tcl on
# its global route and routed databases, one corner a session): over 24,415
# endpoints the hold slack at FF moved by +0.2 ps on average from the global
# routes to the extraction, but it fell by over 15 ps on 140 endpoints, in a
# few clusters behind slow branches of the tree (u_link0's write data, lane
# 0's out_tag, the frontend's f2_d*), and by up to 32.7 ps; 53 of them missed
# hold at sign-off. Setup fell by 43.5 ps on u_list_manager.stage_stale, the
# one setup miss. A margin for all would have reached 13,674 endpoints at
# 25 ps. The capture clock pins of those endpoints, listed with their fall
# by scripts/drift_margins.py in NSU_GRT_DRIFT_MARGINS, get that fall as extra
# clock uncertainty for the repair only (set_clock_uncertainty on a pin
# replaces the clock's, so the constraints' own value is added), and lose it
# before the stage writes its constraints.
proc nsu::grt_drift_margins {apply} {
  set lines {}
  foreach path [list $::env(NSU_GRT_DRIFT_MARGINS) $::env(NSU_GRT_PORT_HOLD_MARGINS)] {
    set file [open $path]
    lappend lines {*}[split [read $file] "\n"]
    close $file
  }
  set count 0
  set missing 0
  foreach line $lines {
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line eq ""} {
      continue
    }
    set fields [split $line " "]
    if {[llength $fields] != 3 || [lindex $fields 0] ni {hold setup} ||
        ![string is double -strict [lindex $fields 2]]} {
      utl::error FLW 977 "drift margins: unparsed line: $line"
    }
    lassign $fields kind name extra
    set pin [get_pins -quiet [string map {\\ ""} $name]]
    if {[llength $pin] != 1} {
      if {$::env(NSU_GRT_DRIFT_MISSING_OK)} {
        incr missing
        continue
      }
      utl::error FLW 978 "drift margins: pin $name not found"
    }
    set base [expr {$kind eq "hold" ? $::env(NSU_GRT_HOLD_UNCERTAINTY) : $::env(NSU_GRT_SETUP_UNCERTAINTY)}]
    if {$apply} {
      set_clock_uncertainty -$kind [expr {$base + $extra}] $pin
    } else {
      unset_clock_uncertainty -$kind $pin
    }
    incr count
  }
  if {$count == 0} {
    utl::error FLW 979 "drift margins: no entry in $::env(NSU_GRT_DRIFT_MARGINS)"
  }
  utl::info FLW 980 "drift margins [expr {$apply ? "set" : "removed"}] on $count clock pins, $missing listed pins not in this netlist"
}

# repair_timing can leave endpoints below the hold margin (RSZ-0064): in run
# F14 it stopped at -30.4 ps on the scan hop stage_tag[40] to
# stage_tag[31]/SI, with 1,064 ps of setup slack, while it went on adding
# buffers elsewhere. Each endpoint still below the margin gets a delay cell
# (HB1 to HB4, by how much is missing) in front of its pin, one a round, as
# long as its setup slack keeps NSU_GRT_RESIDUE_SETUP ps after the cell. A
# port and a pin that no cell can drive are listed and left.
proc nsu::grt_hold_residue {margin rounds} {
  unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R}]
  set added 0
  set direct 0
  set ::nsu::eco_extra_nets {}
  for {set round 1} {$round <= $rounds} {incr round} {
    # The paths' endpoints and slacks are read first: a setup query searches
    # again and frees the paths that find_timing_paths returned.
    set ends {}
    foreach path [find_timing_paths -path_delay min -group_path_count [expr {2 * $::env(NSU_GRT_RESIDUE_MAX)}] -endpoint_path_count 1 -slack_max $margin] {
      lappend ends [list [get_property $path endpoint] [get_property $path slack]]
    }
    set targets {}
    foreach end $ends {
      lassign $end pin slack
      set name [get_full_name $pin]
      set setup [get_property $pin slack_max]
      set need [expr {$margin - $slack}]
      if {[$pin is_top_level_port]} {
        utl::warn FLW 981 [format "hold residue: port %s at %.1f ps left" $name $slack]
        continue
      }
      # A cell sized by what is missing at FF costs about twice as much at
      # SS: in run F29 an HB4 that gave 41 ps of hold took 116 ps of setup,
      # and the stage ended at -69.1 ps of setup. The cell is the largest
      # whose delay at SS leaves NSU_GRT_RESIDUE_SETUP ps of setup slack.
      set cell ""
      set sized 0
      foreach {size least cost} {4 40 115 3 25 85 2 12 60 1 0 40} {
        if {!$sized && $need <= $least} {
          continue
        }
        set sized 1
        if {$setup - $cost >= $::env(NSU_GRT_RESIDUE_SETUP)} {
          set cell HB${size}xp67_ASAP7_75t_R
          break
        }
      }
      if {$cell eq ""} {
        utl::warn FLW 982 [format "hold residue: %s at %.1f ps left, setup slack %.1f ps" $name $slack $setup]
        continue
      }
      lappend targets [list $pin $name $slack $setup $cell]
    }
    if {[llength $targets] == 0} {
      break
    }
    # At most NSU_GRT_RESIDUE_MAX endpoints a round, the worst first.
    set targets [lrange [lsort -real -index 2 $targets] 0 [expr {$::env(NSU_GRT_RESIDUE_MAX) - 1}]]
    # insert_buffer works on the global routes' parasitics only inside an
    # incremental global route (EST-0104 otherwise), and its -location needs
    # the detailed placer's grid: both as in the clock round.
    global_route -start_incremental
    detailed_placement
    foreach target $targets {
      lassign $target pin name slack setup cell
      lassign [nsu::eco_pin_xy [sta::sta_to_db_pin $pin]] x y
      lassign [nsu::eco_point_in_core $x $y] x y
      if {$direct} {
        nsu::eco_delay_cell [sta::sta_to_db_pin $pin] $cell nsu_hold_$added nsu_holdnet_$added $x $y
      } elseif {[catch {insert_buffer -buffer_cell $cell -load_pins $pin -location [list $x $y] \
                    -buffer_name nsu_hold_$added -net_name nsu_holdnet_$added} message]} {
        # In run F16 the first insertion stopped with EST-0104 (inconsistent
        # parasitics state), and in the first run of commit 9ab53c2 again
        # after a full global route and a new estimate. From the first such
        # stop the cells are made in the database, as the clock rounds make
        # their edits, and their nets join the incremental route. Any other
        # failure ends the residue, which stays listed in the stage's report.
        if {!$direct && [string match "*EST-0104*" $message]} {
          utl::warn FLW 989 "hold residue: insert_buffer on $name failed ($message), cells from here on are made in the database"
          set direct 1
          nsu::eco_delay_cell [sta::sta_to_db_pin $pin] $cell nsu_hold_$added nsu_holdnet_$added $x $y
          utl::info FLW 983 [format "hold residue round %d: %s at %.1f ps (setup %.1f ps), %s" $round $name $slack $setup $cell]
          incr added
          continue
        }
        utl::warn FLW 985 "hold residue stopped: insert_buffer on $name failed ($message)"
        set rounds 0
        break
      }
      utl::info FLW 983 [format "hold residue round %d: %s at %.1f ps (setup %.1f ps), %s" $round $name $slack $setup $cell]
      incr added
    }
    detailed_placement
    global_connect
    foreach net [lsort -unique $::nsu::eco_extra_nets] {
      grt::add_net_to_route $net
    }
    set ::nsu::eco_extra_nets {}
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_hold_residue.rpt
    estimate_parasitics -global_routing
  }
  set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R}]
  utl::info FLW 984 "hold residue: $added delay cells, [sta::endpoint_violation_count min] hold violators at zero margin"
}

# ------------------------------------------------------------------------------
# Tree cells within reach
# ------------------------------------------------------------------------------
# In run F25 the tree stage's chain step removed a dead delay buffer that had
# held the sink box of the delay buffer above it, and left that buffer 81.1 um
# from its only sink, a clock gate across the notch corner. Settling the tree
# cells again at the tree stage (run F26) moved it and its driver, but changed
# the global routes enough that the hold repair here began at 2,545
# violators against F25's 801 and ended at -62.7 ps. The cells are moved here
# instead, once the repairs have run, which leaves every route and repair
# before them as it was. A tree cell whose sinks' box lies farther than
# NSU_GRT_TREE_REACH um goes to the box's centre, pass after pass, until no
# cell moves.
proc nsu::grt_tree_output {inst} {
  if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|DLL|DHL|DLH)} [[$inst getMaster] getName]]} {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return $net
    }
  }
  return NULL
}

proc nsu::grt_tree_reach {reach} {
  set block [ord::get_db_block]
  set total 0
  global_route -start_incremental
  for {set pass 1} {$pass <= 4} {incr pass} {
    set moved 0
    foreach inst [$block getInsts] {
      set net [nsu::grt_tree_output $inst]
      if {$net eq "NULL"} {
        continue
      }
      set box {1e9 1e9 -1e9 -1e9}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [nsu::eco_pin_xy $iterm] x y
          lassign $box x0 y0 x1 y1
          set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
        }
      }
      lassign $box x0 y0 x1 y1
      if {$x0 > $x1} {
        continue
      }
      lassign [nsu::inst_xy $inst] xd yd
      set distance [expr {max(0.0, $x0 - $xd, $xd - $x1) + max(0.0, $y0 - $yd, $yd - $y1)}]
      if {$distance <= $reach} {
        continue
      }
      lassign [nsu::eco_point_in_core [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] x y
      lassign [$inst getLocation] lx ly
      $inst setLocation [expr {$lx + [nsu::dbu [expr {$x - $xd}]]}] [expr {$ly + [nsu::dbu [expr {$y - $yd}]]}]
      $inst setPlacementStatus PLACED
      utl::info FLW 936 [format "tree reach pass %d: %s moved from (%.1f, %.1f) to (%.1f, %.1f) um, %.1f um from its sinks" \
        $pass [$inst getName] $xd $yd $x $y $distance]
      incr moved
    }
    if {$moved == 0} {
      break
    }
    detailed_placement
    incr total $moved
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_tree_reach.rpt
  estimate_parasitics -global_routing
  utl::info FLW 937 "tree reach: $total tree cells moved within $reach um of their sinks"
}

# The port registers are read again once the repair has run. In this run's
# first try (commit a3e447f) the clock round read the departure data
# registers under 45 ps late (worst port register +55.8 ps, moved), and
# +39.7 ps for the worst after the round; F14's global route database, read
# the same way after its repair, had them at +58.2 ps, so the repair and its
# legalization delay them by some 18 ps. A port register over the bound here
# takes its clock a level higher as in the round, and the hold residue that
# follows repairs what the earlier clock breaks.
proc nsu::grt_port_round {} {
  set offsets [nsu::grt_port_offsets repaired]
  # Edits here break the residue that follows: in run F16 this round moved
  # one clock pin, in the first run of commit 9ab53c2 it made 27 clock
  # buffers faster, and both times every insert_buffer of the residue then
  # stopped with EST-0104, also after a full global route. Release 1.0's
  # run, whose round changed nothing, inserted its cells. With
  # NSU_GRT_PORT_ROUND = 0 the round only reads, and the late port
  # registers are left to the clock round before the repair.
  if {!$::env(NSU_GRT_PORT_ROUND)} {
    nsu::eco_port_skew 1000 $offsets
    return
  }
  set before [nsu::eco_snapshot]
  set ::nsu::eco_extra_nets {}
  global_route -start_incremental
  nsu::eco_port_skew $::env(NSU_GRT_PORT_SKEW) $offsets $::env(NSU_GRT_CLOCK_REACH)
  detailed_placement
  set changed [lsort -unique [concat [nsu::eco_changed_nets $before] $::nsu::eco_extra_nets]]
  foreach net $changed {
    grt::add_net_to_route $net
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_port_round.rpt
  estimate_parasitics -global_routing
  nsu::eco_port_skew 1000 [nsu::grt_port_offsets port_round]
}

if {![info exists ::nsu::stock_repair_timing_helper]} {
  set ::nsu::stock_repair_timing_helper 1
  rename ::repair_timing_helper ::nsu::stock_repair_timing_helper
  # Setup is repaired first, as the stock call does, and hold after it in a
  # call of its own that stops once it has inserted NSU_GRT_HOLD_BUFFERS
  # percent of the block's instances as hold buffers (RSZ-0060, which ends
  # only this call). In run F24 the stock hold repair ran over 1,160
  # iterations in 1 h 47 min and still stood at -64.4 ps. In try G2 and in
  # the first global route of run F25 (runs/f23_route.rst) its worst slack
  # stayed at -18.0 ps on one scan hop (u_core_link.op_new[7]/SI) from
  # iteration 30 and its total at -78.5 ps from iteration 150 (275 buffers),
  # while it went on with about one buffer an iteration for endpoints between
  # zero and the margin, past iteration 380 (496 buffers). Neither
  # -max_passes 200 nor -max_iterations bounds that repair (F25's first try,
  # and a probe on G2's tree database). What the bounded repair leaves goes
  # to the hold residue below, which gives each endpoint under the margin one
  # delay cell a round.
  proc ::repair_timing_helper {args} {
    nsu::grt_drift_margins 1
    nsu::stock_repair_timing_helper -setup {*}$args
    if {[catch {nsu::stock_repair_timing_helper -hold -max_buffer_percent $::env(NSU_GRT_HOLD_BUFFERS) {*}$args} message]} {
      if {![string match "*RSZ-0060*" $message]} {
        error $message
      }
      utl::info FLW 913 "hold repair stopped at its bound of $::env(NSU_GRT_HOLD_BUFFERS)% of the instances as buffers"
    }
    nsu::grt_drift_margins 0
    # Setup repair resizes and removes buffers after repair_design has run:
    # F14's global route database was left with 7 data pins over the slew
    # limit at SS (worst 347 ps, _146735_/C) and net12741 at 287 ps, over the
    # stage's 30% margin, which read 332 ps routed. Slew is repaired again.
    nsu::stock_repair_design_helper
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
    estimate_parasitics -global_routing
    nsu::grt_port_round
    nsu::grt_hold_residue $::env(NSU_GRT_HOLD_MARGIN) $::env(NSU_GRT_RESIDUE_ROUNDS)

    # What the residue leaves is held by setup slack at its endpoint, so the
    # stock repair, which can delay one branch of a path only, takes it in a
    # second bounded call.
    if {[sta::endpoint_violation_count min] > 0} {
      nsu::grt_drift_margins 1
      if {[catch {nsu::stock_repair_timing_helper -hold -max_buffer_percent $::env(NSU_GRT_REMAINDER_BUFFERS) {*}$args} message]} {
        if {![string match "*RSZ-0060*" $message]} {
          utl::warn FLW 933 "hold repair of the residue's remainder stopped: $message"
        } else {
          utl::info FLW 934 "hold repair of the remainder stopped at its bound of $::env(NSU_GRT_REMAINDER_BUFFERS)% of the instances as buffers"
        }
      }
      nsu::grt_drift_margins 0
      global_route -start_incremental
      detailed_placement
      global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_remainder.rpt
      estimate_parasitics -global_routing
      utl::info FLW 935 "hold remainder: [sta::endpoint_violation_count min] hold violators at zero margin"
    }
    nsu::grt_tree_reach $::env(NSU_GRT_TREE_REACH)
    report_worst_slack -min -digits 1
    report_worst_slack -max -digits 1
    report_check_types -max_slew -max_capacitance -violators -digits 1
  }
}
