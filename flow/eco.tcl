# ==============================================================================
# eco.tcl : clock, slew, setup and hold ECO on the routed database
# ==============================================================================
# Sourced as POST_DENSITY_FILL_TCL, with 5_route.odb loaded and copied to
# 6_1_fill.odb. The routed database is extracted, and the ECO runs in two
# rounds, each routed and extracted: first the clock (repeaters or moved
# drivers where a register's clock pin is over the slew bound at the typical
# corner, and port registers brought nearer the mean clock arrival), then the
# data (slew and capacitance, setup by threshold voltage, hold buffers at both
# corners). Each round legalizes only its new, resized and moved cells, and
# routes again only the nets whose pins changed or moved. The result replaces
# 6_1_fill.odb, which the final report reads. The finish stage erases the other
# stages' variables, so the settings come under names of the project's own
# (config_finish.mk).
source $::env(NSU_FLOW_DIR)/setup.tcl
source $::env(NSU_FLOW_DIR)/eco_procs.tcl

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

# ------------------------------------------------------------------------------
# Setup by threshold voltage
# ------------------------------------------------------------------------------
# repair_timing -setup on the routed database stopped with RSZ-0074 in its
# buffering moves (run F8), and without them it made no step in 17 minutes of
# a scratch test. The three flavours of each ASAP7 cell share one footprint, so
# a cell on a violating path goes one step faster (R to L, L to SL) in place,
# with no legalization and no new wire. Each round takes the worst path of
# every violating endpoint, up to NSU_ECO_VT_PATHS of them.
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

# A faster cell shortens the hold paths through it too: a cell whose output
# carries a hold path with less than NSU_ECO_VT_HOLD_GUARD ps of slack keeps
# its threshold voltage (hold buffers on a setup path among them).
proc nsu::eco_hold_tight {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set slack [get_property [get_pins [$iterm getName]] slack_min]
      if {[string is double -strict $slack] && $slack < $::env(NSU_ECO_VT_HOLD_GUARD)} {
        return 1
      }
    }
  }
  return 0
}

proc nsu::eco_vt_setup {rounds paths} {
  set block [ord::get_db_block]
  set swaps 0
  for {set round 0} {$round < $rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count $paths -endpoint_path_count 1 -slack_max $::env(NSU_ECO_VT_MARGIN)]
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
    # The hold guard is read for every candidate before any swap of the
    # round, on one timing state.
    set candidates {}
    foreach name [dict keys $insts] {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed] ||
          [nsu::eco_drives_clock $inst] || [nsu::eco_hold_tight $inst]} {
        continue
      }
      lappend candidates $inst
    }
    set swapped 0
    foreach inst $candidates {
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

# Hold by threshold voltage: the mirror of the setup swaps. Cells on the
# worst hold path of each endpoint under NSU_ECO_VT_HOLD_MARGIN ps go one step
# slower in place (SL to L, L to R), registers and clock cells aside, where
# every path through the cell keeps NSU_ECO_VT_SETUP_GUARD ps of setup slack.
# No cell is added, moved or resized, so no net is routed again.
proc nsu::eco_slower_master {name} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $name]} {
      set slower [string range $name 0 end-[string length $from]]$to
      if {[[ord::get_db] findMaster $slower] ne "NULL"} {
        return $slower
      }
    }
  }
  return ""
}

proc nsu::eco_setup_room {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set slack [get_property [get_pins [$iterm getName]] slack_max]
      if {[string is double -strict $slack] && $slack < $::env(NSU_ECO_VT_SETUP_GUARD)} {
        return 0
      }
    }
  }
  return 1
}

# Port registers by threshold voltage: a port register later than bound ps
# against the mean at the slow corner (read with that corner alone) gets the
# buffer that drives its clock pin one step faster, in place. In run F15 the
# global route stage left u_list_manager.prev_ptr[77] at +47.4 ps, since the
# driver a level above stood 53.8 um away, and the routed database read it at
# +65.5 ps (limit 62.5 ps) behind clkbuf_leaf_54_u_core_link.clk_centre_regs.
proc nsu::eco_vt_port {bound offsets} {
  set swapped 0
  foreach inst [nsu::eco_all_port_registers] {
    if {![dict exists $offsets [$inst getName]]} {
      continue
    }
    set off [dict get $offsets [$inst getName]]
    if {$off <= $bound} {
      continue
    }
    # Only the leaf driver: a faster path above it would move a whole
    # subtree after the last hold repair.
    set driver [nsu::eco_net_driver [[$inst findITerm CLK] getNet]]
    if {$driver eq ""} {
      continue
    }
    set buffer [$driver getInst]
    set faster [nsu::eco_faster_master [[$buffer getMaster] getName]]
    if {![string match BUF* [[$buffer getMaster] getName]] || $faster eq ""} {
      utl::warn FLW 991 [format "ECO: port register %s %+.1f ps late, its clock driver %s has no faster flavour" \
        [$inst getName] $off [$buffer getName]]
      continue
    }
    $buffer swapMaster [[ord::get_db] findMaster $faster]
    incr swapped
    utl::info FLW 992 [format "ECO: port register %s %+.1f ps late at the slow corner alone, clock driver %s made %s" \
      [$inst getName] $off [$buffer getName] $faster]
  }
  return $swapped
}

# Hold misses that the cells of the path cannot mend, because each is already
# at its slowest flavour, take their launching register one step slower in
# place, where the register's outputs keep NSU_ECO_VT_SETUP_GUARD ps of setup
# slack. Run F25's routed database kept 5 endpoints at up to -1.6 ps at FF in
# the test modes, all from a configuration register (reg_lo_y[11] and four
# others, SDFHx1 LVT) to u_cdc_cfg.staging through RVT hold buffers and an
# RVT gate, under group 0's clock 82 ps later than the launch; the swaps above
# made no cell slower there. Clock and port registers keep their cells: the
# first move their sinks, and the second's clock-to-output is budgeted.
proc nsu::eco_vt_hold_launch {} {
  set ports [dict create]
  foreach inst [nsu::eco_all_port_registers] {
    dict set ports [$inst getName] 1
  }
  # The paths are read first: a setup query searches again and frees the
  # paths that find_timing_paths returned.
  set misses {}
  foreach end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    lappend misses [list [sta::sta_to_db_inst [[get_property $end startpoint] instance]] \
      [get_full_name [get_property $end endpoint]] [get_property $end slack]]
  }
  set swapped 0
  foreach miss $misses {
    lassign $miss inst endpoint slack
    if {$inst eq "NULL" || $inst eq "" || ![nsu::eco_register_master [$inst getMaster]] ||
        [dict exists $ports [$inst getName]] || [nsu::eco_drives_clock $inst] || ![nsu::eco_setup_room $inst]} {
      utl::warn FLW 912 [format "ECO hold: %s at %.1f ps, its launch is kept" $endpoint $slack]
      continue
    }
    set slower [nsu::eco_slower_master [[$inst getMaster] getName]]
    if {$slower eq ""} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $slower]
    incr swapped
    utl::info FLW 911 [format "ECO hold: %s at %.1f ps, launch %s made %s" $endpoint $slack [$inst getName] $slower]
  }
  return $swapped
}

proc nsu::eco_vt_hold {rounds paths} {
  set block [ord::get_db_block]
  set swaps 0
  for {set round 0} {$round < $rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count $paths -endpoint_path_count 1 -slack_max $::env(NSU_ECO_VT_HOLD_MARGIN)]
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
    set count [llength $ends]
    set candidates {}
    foreach name [dict keys $insts] {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed] ||
          [nsu::eco_drives_clock $inst] || [nsu::eco_register_master [$inst getMaster]] ||
          [string match ICG* [[$inst getMaster] getName]] || ![nsu::eco_setup_room $inst]} {
        continue
      }
      lappend candidates $inst
    }
    set swapped 0
    foreach inst $candidates {
      set slower [nsu::eco_slower_master [[$inst getMaster] getName]]
      if {$slower ne ""} {
        $inst swapMaster [[ord::get_db] findMaster $slower]
        incr swapped
      }
    }
    utl::info FLW 987 [format "ECO hold round %d: %d endpoints under %s ps, worst %.1f ps, %d cells made slower" \
      $round $count $::env(NSU_ECO_VT_HOLD_MARGIN) [sta::worst_slack -min] $swapped]
    incr swaps $swapped
    if {$swapped == 0} {
      break
    }
  }
  return $swaps
}

# ------------------------------------------------------------------------------
# Misses read with one corner alone
# ------------------------------------------------------------------------------
# The session (eco_alone.tcl) reads the database written to odb with the
# extraction of RESULTS_DIR/eco_<spef_tag>.spef. Returns a list of misses,
# each {slack endpoint launch instances}.
proc nsu::eco_alone_misses {odb spef_tag tag corner kind scan margin} {
  set ::env(NSU_ECO_ODB) $odb
  set ::env(NSU_ECO_SDC) $::env(RESULTS_DIR)/eco_alone_$tag.sdc
  # An empty tag reads placement estimates, for a probe of an unrouted
  # database.
  set ::env(NSU_ECO_SPEF) [expr {$spef_tag eq "" ? "" : "$::env(RESULTS_DIR)/eco_$spef_tag.spef"}]
  set ::env(NSU_ECO_LIBS) $::env([dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner])
  set ::env(NSU_ECO_DELAY) $kind
  set ::env(NSU_ECO_SCAN_CROSSING) $scan
  set ::env(NSU_ECO_ALONE_MARGIN) $margin
  set ::env(NSU_ECO_MISSES) $::env(RESULTS_DIR)/eco_alone_$tag.txt
  file delete -force $::env(NSU_ECO_MISSES)
  write_sdc $::env(NSU_ECO_SDC)
  exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
    $::env(NSU_FLOW_DIR)/eco_alone.tcl >& $::env(LOG_DIR)/6_1_alone_$tag.log
  if {![file exists $::env(NSU_ECO_MISSES)]} {
    utl::error FLW 952 "ECO: the alone session $tag wrote no list of misses"
  }
  set misses {}
  set file [open $::env(NSU_ECO_MISSES)]
  # Names keep the backslashes of escaped brackets: fields are split on tabs.
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] < 3 || ![string is double -strict [lindex $fields 0]]} {
      utl::error FLW 969 "ECO: line not read in $::env(NSU_ECO_MISSES): $line"
    }
    lappend misses [list [lindex $fields 0] [lindex $fields 1] [lindex $fields 2] [lrange $fields 3 end]]
  }
  close $file
  return $misses
}

# The misses of the alone sessions, mended by threshold voltage in place: a
# hold miss at the fast corner makes the cells of its path one step slower,
# or, where none can be, its launching register (not a port or clock
# register); a setup miss at the slow corner, the functional scan crossing
# included, makes the cells of its path one step faster. Each swap is a trial:
# it is kept only where every path through the cell's outputs keeps
# NSU_ECO_ALONE_GUARD ps of slack of the other kind afterwards, read in the
# main session, so that mending one check cannot break the other there.
# Clock cells, clock gates and macros keep their flavour. Returns the number
# of cells swapped.
proc nsu::eco_alone_try {inst master other} {
  set old [$inst getMaster]
  $inst swapMaster [[ord::get_db] findMaster $master]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set slack [get_property [get_pins [$iterm getName]] $other]
      if {[string is double -strict $slack] && $slack < $::env(NSU_ECO_ALONE_GUARD)} {
        $inst swapMaster $old
        return 0
      }
    }
  }
  return 1
}

# The sessions write names as the timer gives them, without the escapes of
# the database's bracketed names.
proc nsu::eco_find_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return "NULL"
}

# A hold miss whose path cells and launch are all at their slowest flavour
# can still be mended at its capturing register: the flavours' hold times
# differ (at FF the RVT SDFHx1 needs about 3 ps less than the LVT one, probe
# on this block's routed database). The register takes the flavour with the
# best hold slack at the endpoint, read in the main session, where the
# endpoint and the register's outputs keep NSU_ECO_ALONE_GUARD ps of setup.
proc nsu::eco_alone_try_capture {inst pin_name} {
  set pin [get_pins $pin_name]
  set old [$inst getMaster]
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [$old getName] -> base]} {
    return 0
  }
  set best $old
  set best_slack [get_property $pin slack_min]
  foreach flavour {R L SL} {
    set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavour]
    if {$master eq "NULL" || $master eq $old} {
      continue
    }
    $inst swapMaster $master
    set hold [get_property $pin slack_min]
    set room [expr {[get_property $pin slack_max] >= $::env(NSU_ECO_ALONE_GUARD)}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set slack [get_property [get_pins [$iterm getName]] slack_max]
        if {[string is double -strict $slack] && $slack < $::env(NSU_ECO_ALONE_GUARD)} {
          set room 0
        }
      }
    }
    if {$room && $hold > $best_slack} {
      set best $master
      set best_slack $hold
    }
  }
  $inst swapMaster $best
  return [expr {$best ne $old}]
}

proc nsu::eco_alone_swaps {hold_misses setup_misses} {
  set block [ord::get_db_block]
  set ports [dict create]
  foreach inst [nsu::eco_all_port_registers] {
    dict set ports [$inst getName] 1
  }
  set swapped [dict create]
  foreach miss $hold_misses {
    lassign $miss slack endpoint launch names
    set found 0
    foreach name $names {
      set inst [nsu::eco_find_inst $name]
      if {$inst eq "NULL" || [dict exists $swapped $name] || [[$inst getMaster] isBlock] || [$inst isFixed] ||
          [nsu::eco_drives_clock $inst] || [nsu::eco_register_master [$inst getMaster]] ||
          [string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      set slower [nsu::eco_slower_master [[$inst getMaster] getName]]
      if {$slower ne "" && [nsu::eco_alone_try $inst $slower slack_max]} {
        dict set swapped $name 1
        set found 1
      }
    }
    if {!$found && $launch ne "" && ![dict exists $swapped $launch] && ![dict exists $ports $launch]} {
      set inst [nsu::eco_find_inst $launch]
      if {$inst ne "NULL" && [nsu::eco_register_master [$inst getMaster]] && ![nsu::eco_drives_clock $inst]} {
        set slower [nsu::eco_slower_master [[$inst getMaster] getName]]
        if {$slower ne "" && [nsu::eco_alone_try $inst $slower slack_max]} {
          dict set swapped $launch 1
          set found 1
        }
      }
    }
    set capture [nsu::eco_find_inst [string range $endpoint 0 [expr {[string last / $endpoint] - 1}]]]
    if {!$found && $capture ne "NULL" && [nsu::eco_register_master [$capture getMaster]] &&
        ![dict exists $swapped [$capture getName]] && [nsu::eco_alone_try_capture $capture $endpoint]} {
      dict set swapped [$capture getName] 1
      set found 1
      utl::info FLW 1000 "ECO alone: hold $endpoint, capturing register made [[$capture getMaster] getName]"
    }
    utl::info FLW 914 [format "ECO alone: hold %s at %.1f ps, %s" $endpoint $slack \
      [expr {$found ? "cells changed" : "no cell could be changed"}]]
  }
  foreach miss $setup_misses {
    lassign $miss slack endpoint launch names
    set found 0
    foreach name [concat [list $launch] $names] {
      if {$name eq "" || [dict exists $swapped $name]} {
        continue
      }
      set inst [nsu::eco_find_inst $name]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed] ||
          [nsu::eco_drives_clock $inst] || [string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      set faster [nsu::eco_faster_master [[$inst getMaster] getName]]
      if {$faster ne "" && [nsu::eco_alone_try $inst $faster slack_min]} {
        dict set swapped $name 1
        set found 1
      }
    }
    utl::info FLW 929 [format "ECO alone: setup %s at %.1f ps, %s" $endpoint $slack \
      [expr {$found ? "cells made faster" : "no cell could be made faster"}]]
  }
  return [dict size $swapped]
}

# Rounds of alone sessions and swaps, until no miss is left or no cell can
# change. The database is written for each round; the swaps keep every
# footprint and wire, so the routed extraction stands.
proc nsu::eco_alone_rounds {spef_tag rounds} {
  set odb $::env(RESULTS_DIR)/6_1_alone.odb
  for {set round 0} {$round <= $rounds} {incr round} {
    orfs_write_db $odb
    set hold [nsu::eco_alone_misses $odb $spef_tag hold_ff fast min 0 $::env(NSU_ECO_ALONE_HOLD_MARGIN)]
    set setup [concat \
      [nsu::eco_alone_misses $odb $spef_tag setup_ss slow max 0 $::env(NSU_ECO_ALONE_SETUP_MARGIN)] \
      [nsu::eco_alone_misses $odb $spef_tag scan_ss slow max 1 $::env(NSU_ECO_ALONE_SETUP_MARGIN)]]
    if {[llength $hold] + [llength $setup] == 0} {
      utl::info FLW 995 "ECO alone round $round: no endpoint under the margins"
      return
    }
    if {$round == $rounds} {
      break
    }
    set swapped [nsu::eco_alone_swaps $hold $setup]
    utl::info FLW 996 [format "ECO alone round %d: %d hold and %d setup endpoints under the margins, %d cells swapped" \
      $round [llength $hold] [llength $setup] $swapped]
    if {$swapped == 0} {
      break
    }
  }
  utl::warn FLW 998 [format "ECO alone: %d hold and %d setup endpoints stay under the margins (eco_alone_*.txt)" \
    [llength $hold] [llength $setup]]
}

# ------------------------------------------------------------------------------
# Detailed route, and pins that lose their access
# ------------------------------------------------------------------------------
# On the repaired database the router stopped with DRT-1231 (a pin without an
# access point) on the scan enable pins of two registers whose nets were not
# touched, in runs F12 and F13 alike. A retry in the same session is no cure:
# the stopped router had taken the wires of every routed net out of the
# database, and the second route left 89,793 nets without wires (F13's second
# finish). Those pins are therefore listed in NSU_ECO_REROUTE_PINS, and their
# nets lose their wires and are routed again with the changed nets of every
# round; a new such pin stops the stage with its name, for the list.
proc nsu::eco_find_iterm {name} {
  set block [ord::get_db_block]
  set plain [string map {\\ ""} $name]
  foreach candidate [list $name $plain [string map {[ \\[ ] \\]} $plain]] {
    set iterm [$block findITerm $candidate]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

proc nsu::eco_reroute_nets {} {
  set nets {}
  foreach name $::env(NSU_ECO_REROUTE_PINS) {
    set iterm [nsu::eco_find_iterm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 967 "ECO: pin $name of NSU_ECO_REROUTE_PINS not found"
    }
    lappend nets [$iterm getNet]
  }
  return $nets
}

proc nsu::eco_detailed_route {droute_args} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$droute_args} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    set pins {}
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
      lappend pins $pin
    }
    utl::error FLW 951 "ECO detailed route failed ($message); pins without access point, for NSU_ECO_REROUTE_PINS: $pins"
  }
}

# ------------------------------------------------------------------------------
# One round: edits, legalization of the changed cells, routing of the changed
# nets, extraction
# ------------------------------------------------------------------------------
# The edits run as a script in the caller's scope, between the incremental
# global route's start and end. Unchanged cells are locked so that the
# legalizer moves new, resized and moved ones only. New cells come without
# supply connections, and the router reads their rails as unconnected shapes
# over the grid's M1 and M2 rails, so supplies are connected before the route.
# Every net of the routed database keeps the guides of the global route stage;
# with them the detailed router routed every net again over the wires that
# stand (run F9: 1.6 million violations at 30% of the first pass), so only the
# changed nets keep theirs. The round ends with the database written and
# extracted in a session of its own, and the new parasitics read, unless the
# caller extracts after fill.
proc nsu::eco_round {tag edits {extract 1}} {
  set before [nsu::eco_snapshot]
  set ::nsu::eco_extra_nets {}
  global_route -start_incremental
  uplevel 1 $edits
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]] &&
        [lindex [dict get $before [$inst getName]] 3] eq [nsu::eco_footprint $inst] &&
        [lrange [dict get $before [$inst getName]] 0 1] eq [$inst getLocation]} {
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
  global_connect
  # With no new, moved or resized cell (threshold-voltage swaps alone keep
  # every footprint), no net is routed again, the listed ones neither.
  set changed [lsort -unique [concat [nsu::eco_changed_nets $before] $::nsu::eco_extra_nets]]
  if {[llength $changed] > 0} {
    set changed [lsort -unique [concat $changed [nsu::eco_reroute_nets]]]
  }
  foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    grt::add_net_to_route $net
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$tag.rpt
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
  utl::info FLW 950 "ECO $tag: guides cleared on $cleared routed nets, kept on [dict size $keep] changed nets"

  if {[llength $changed] > 0} {
    set start [clock seconds]
    set droute_args [list -output_drc $::env(REPORTS_DIR)/5_eco_${tag}_drc.rpt -verbose 1]
    nsu::eco_detailed_route $droute_args
    set rounds 1
    while {[check_antennas] && $rounds < $::env(NSU_ECO_ANTENNA_ROUNDS)} {
      repair_antennas
      nsu::eco_detailed_route $droute_args
      incr rounds
    }
    utl::info FLW 961 "ECO $tag: detailed route and antenna rounds took [expr {[clock seconds] - $start}] s"
  }
  if {![design_is_routed -verbose]} {
    utl::error FLW 966 "ECO $tag: design_is_routed finds unrouted nets"
  }
  if {$extract} {
    orfs_write_db $::env(RESULTS_DIR)/6_1_$tag.odb
    nsu::eco_extract $::env(RESULTS_DIR)/6_1_$tag.odb $tag
  }
}

# ------------------------------------------------------------------------------
# The ECO
# ------------------------------------------------------------------------------
set_propagated_clock [all_clocks]
nsu::eco_extract $::env(RESULTS_DIR)/5_route.odb routed
set typical_slow [nsu::eco_clock_pins_over $::env(RESULTS_DIR)/5_route.odb routed]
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
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  remove_fillers

  # Round 1, the pins in the notch and the clock slew: the repeaters and moved drivers change the
  # latency of the registers below them, so they are routed and extracted
  # before any repair reads those latencies. Otherwise the moved nets would
  # keep the extracted parasitics of their old wires. Since run F14 the
  # global route stage runs the same clock round before any wire is drawn,
  # and NSU_ECO_CLOCK_ROUND = 0 leaves this round out.
  set spef_tag routed
  if {$::env(NSU_ECO_CLOCK_ROUND)} {
    set start [clock seconds]
    nsu::eco_round clock {
      nsu::eco_pins_into_outline
      nsu::eco_clock_repeaters $typical_slow $::env(NSU_ECO_CLOCK_BUFFER) $::env(NSU_ECO_CLOCK_REACH)
    }
    utl::info FLW 962 "ECO clock round took [expr {[clock seconds] - $start}] s"
    nsu::eco_clock_pins_over $::env(RESULTS_DIR)/6_1_clock.odb clock
    nsu::eco_report clock
    report_check_types -max_slew -max_capacitance -violators -digits 1
    set spef_tag clock
  }

  # Round 2, the port registers and the data. The port registers are read
  # against the mean on the clock round's extraction, since its repeaters
  # delay the registers behind them; a clock gate or register that moves up a
  # level keeps the parasitics of its old net until the final extraction, a
  # few picoseconds of wire.
  set start [clock seconds]
  set data_edits {
    if {$::env(NSU_ECO_PLACEMENT_RC)} {
      # The resizer estimates every net that it changes from placement, and
      # the extracted parasitics are read again for all the others.
      estimate_parasitics -placement
      nsu::eco_read_spef $spef_tag
    }
    # The arrivals against the mean are read at the slow corner in a session
    # of its own, on the database and extraction that this round starts from.
    set port_odb [dict get {routed 5_route.odb clock 6_1_clock.odb} $spef_tag]
    if {$::env(NSU_ECO_STRUCTURAL)} {
      nsu::eco_port_skew $::env(NSU_ECO_PORT_SKEW) \
        [nsu::eco_port_offsets $::env(RESULTS_DIR)/$port_odb $spef_tag] $::env(NSU_ECO_CLOCK_REACH)
    } else {
      nsu::eco_vt_port $::env(NSU_ECO_VT_PORT_SKEW) \
        [nsu::eco_port_offsets $::env(RESULTS_DIR)/$port_odb $spef_tag]
    }
    # In shift and capture the resets drive the synchronous resets of every
    # register through the bypass, bounded to one core period from the pin.
    # The reset tree took 1.079 ns of it at SS (run F8, sign-off run sdc9, in
    # which the resets were timed as inputs on clk and missed by 49 ps on 57
    # endpoints). For the repair only, the bound is tightened to
    # NSU_ECO_RESET_BOUND ps, so that the tree keeps a margin under either
    # reading; the final report and sign-off read their own constraints.
    set_max_delay -ignore_clock_latency $::env(NSU_ECO_RESET_BOUND) -from [get_ports {rst_n fab_rst_n}]
    set repair_start [clock seconds]
    # Data slew and capacitance after routing (F8: 281 data pins over the
    # slew limit at SS, on nets with long wires around the inner corner).
    if {$::env(NSU_ECO_STRUCTURAL)} {
      repair_design -slew_margin $::env(NSU_ECO_SLEW_MARGIN) -cap_margin $::env(NSU_ECO_SLEW_MARGIN)
    }
    # Setup by sizing only: the buffering moves read the global routes of
    # nets that the detailed router has wired, and in F8 they stopped with
    # RSZ-0074 (found route to 1 pins, expected 6).
    if {$::env(NSU_ECO_SETUP)} {
      nsu::eco_vt_setup $::env(NSU_ECO_VT_ROUNDS) $::env(NSU_ECO_VT_PATHS)
    }
    # The platform bars the HB delay cells with every *xp* cell. They give
    # three to four times a BUFx2's delay in about its area, so each hold miss
    # of up to 150 ps takes a few cells instead of ten.
    if {$::env(NSU_ECO_STRUCTURAL)} {
      unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
      repair_timing -hold -hold_margin $::env(NSU_ECO_HOLD_MARGIN) -verbose
    } else {
      nsu::eco_vt_hold $::env(NSU_ECO_VT_ROUNDS) $::env(NSU_ECO_VT_PATHS)
      nsu::eco_vt_hold_launch
      # The slower cells take setup slack: the setup swaps run once more.
      if {$::env(NSU_ECO_SETUP)} {
        nsu::eco_vt_setup $::env(NSU_ECO_VT_ROUNDS) $::env(NSU_ECO_VT_PATHS)
      }
      # Last, the misses that sign-off's own reading would see: each corner
      # alone, and the functional scan crossing.
      if {$::env(NSU_ECO_ALONE_ROUNDS) > 0} {
        nsu::eco_alone_rounds $spef_tag $::env(NSU_ECO_ALONE_ROUNDS)
      }
    }
    utl::info FLW 945 "ECO repair took [expr {[clock seconds] - $repair_start}] s"
    nsu::eco_report repaired
  }
  if {$::env(NSU_ECO_STRUCTURAL)} {
    nsu::eco_round data $data_edits 0
  } else {
    # Threshold-voltage swaps alone keep every footprint and every wire, so
    # the round runs without the incremental global route: its callbacks
    # count a swapped cell's nets as changed and take their wires (run F15's
    # first finish left 455 nets unrouted that way), and nothing needs
    # legalizing or routing.
    eval $data_edits
    if {![design_is_routed -verbose]} {
      utl::error FLW 988 "ECO data: design_is_routed finds unrouted nets after the swaps"
    }
  }
  utl::info FLW 963 "ECO data round took [expr {[clock seconds] - $start}] s"

  # Fill, and the database that the final report reads.
  filler_placement $::env(NSU_FILL_CELLS)
  check_placement
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  nsu::eco_extract $::env(RESULTS_DIR)/6_1_fill.odb eco
  nsu::eco_clock_pins_over $::env(RESULTS_DIR)/6_1_fill.odb eco
  nsu::eco_report eco
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1
  report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -digits 1
  report_check_types -max_slew -max_capacitance -violators -digits 1
}
