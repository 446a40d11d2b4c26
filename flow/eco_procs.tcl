# ==============================================================================
# eco_procs.tcl : clock and port-register repairs shared by the global route
# stage (grt_pre.tcl) and the routed ECO (eco.tcl)
# ==============================================================================
# The procedures keep the eco_ prefix of the routed ECO, where they were first
# written (run F13); since run F14 the global route stage runs them before any
# wire is drawn, so that the detailed router routes their result once.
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
# Clock repeaters
# ------------------------------------------------------------------------------
# The specification bounds the slew at every register clock pin at the
# typical corner. At run F13's global route 485 clock pins were over 54 ps
# there (worst 325 ps, hold_word[31] of the link arbiter). The slow leaf nets
# are driven from buffers that the legalizer left at the edges of the link
# banks, with their registers across the macro: clknet_3_3_0__082291_, driven
# from (177.2, 79.7) um on the east edge of link bank 1, reaches registers
# west of it with 110 M2 guide cells, since the router gives the clock's upper
# layers only to the nets above the leaves. The sinks are those over
# NSU_ECO_CLOCK_SLEW ps at the typical corner, read in a session of their own
# (eco_clock_slew.tcl). A driver more than NSU_ECO_CLOCK_REACH um from the
# centre of its sinks moves there; otherwise a repeater among the slow sinks
# drives them.
proc nsu::eco_typical_libs {} {
  set libs {}
  foreach lib $::env(SLOW_LIB_FILES) {
    set typical [string map {_SS_ _TT_} $lib]
    if {![file exists $typical]} {
      utl::error FLW 955 "no typical Liberty for $lib"
    }
    lappend libs $typical
  }
  return $libs
}

# The typical corner is read in a session of its own, on the database written
# to odb: with the routed parasitics of RESULTS_DIR/eco_<tag>.spef, or, where
# spef is 0, with the global routes that the database holds.
proc nsu::eco_clock_pins_over {odb tag {threshold ""} {spef 1} {tree 0}} {
  if {$threshold eq ""} {
    set threshold $::env(NSU_ECO_CLOCK_SLEW)
  }
  set ::env(NSU_ECO_CLOCK_SLEW) $threshold
  set ::env(NSU_ECO_TREE_SLEW) $tree
  set ::env(NSU_ECO_ODB) $odb
  set ::env(NSU_ECO_SDC) $::env(RESULTS_DIR)/eco_$tag.sdc
  set ::env(NSU_ECO_SPEF) [expr {$spef ? "$::env(RESULTS_DIR)/eco_$tag.spef" : ""}]
  set ::env(NSU_ECO_CLOCK_PINS) $::env(RESULTS_DIR)/eco_${tag}_clock_pins.txt
  set ::env(NSU_ECO_TT_LIBS) [nsu::eco_typical_libs]
  write_sdc $::env(NSU_ECO_SDC)
  exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
    $::env(NSU_FLOW_DIR)/eco_clock_slew.tcl >& $::env(LOG_DIR)/clock_slew_$tag.log
  set pins [dict create]
  set file [open $::env(NSU_ECO_CLOCK_PINS)]
  # Names keep the backslashes of escaped brackets, so lines are split on
  # spaces rather than read as Tcl lists.
  foreach line [split [read $file] "\n"] {
    set fields [split [string trim $line] " "]
    if {[llength $fields] == 2} {
      dict set pins [lindex $fields 0] [lindex $fields 1]
    }
  }
  close $file
  utl::info FLW 956 "$tag: [dict size $pins] clock pins over $threshold ps at the typical corner"
  return $pins
}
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

proc nsu::eco_clock_repeaters {slow_pins buffer reach {tree 0}} {
  set block [ord::get_db_block]
  set count 0
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set slow {}
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend sinks $iterm
        if {[dict exists $slow_pins [$iterm getName]]} {
          lappend slow $iterm
        }
      }
    }
    if {$driver eq "" || [llength $slow] == 0 || [$driver getInst] eq "NULL"} {
      continue
    }
    set driver_inst [$driver getInst]
    lassign [nsu::eco_pin_xy $driver] xd yd
    lassign [nsu::eco_centre $sinks] xa ya
    # A leaf driver that stands away from the centre of its sinks, as the
    # legalizer left tree buffers at the edges of the link banks with their
    # registers across the macro, moves to that centre. The net keeps its
    # depth, so no register gets a later clock for it.
    # Sinks spread wider than twice the reach keep their driver, which
    # would otherwise leave the far ones slow (F13's global route:
    # clknet_2_0_0__082325_ over 53 x 79 um, 92 ps at the typical corner
    # after its driver moved).
    set spread 0.0
    foreach iterm $sinks {
      lassign [nsu::eco_pin_xy $iterm] x y
      set spread [expr {max($spread, abs($x - $xa) + abs($y - $ya))}]
    }
    # Tree cell inputs take their driver at any spread: their limit is the
    # Liberty's 320 ps, not the 60 ps of a register's clock pin. A repeater
    # there adds a level (47 ps more on clk_south_regs in run F18), and
    # wires of twice the width broke the Rect Only rule of M4 to M6 (F20).
    if {[string match BUF* [[$driver_inst getMaster] getName]] &&
        abs($xd - $xa) + abs($yd - $ya) > $reach && ($spread <= 2 * $reach || $tree)} {
      lassign [nsu::eco_point_in_core $xa $ya] x y
      lassign [nsu::inst_xy $driver_inst] xi yi
      lassign [$driver_inst getLocation] lx ly
      $driver_inst setLocation [expr {$lx + [nsu::dbu [expr {$x - $xi}]]}] [expr {$ly + [nsu::dbu [expr {$y - $yi}]]}]
      $driver_inst setPlacementStatus PLACED
      utl::info FLW 960 [format "ECO: %s moved from (%.1f, %.1f) to (%.1f, %.1f) um, the centre of its %d sinks (%d slow)" \
        [$driver_inst getName] $xd $yd $x $y [llength $sinks] [llength $slow]]
      incr moved
      continue
    }
    if {$tree} {
      utl::warn FLW 997 [format "ECO: %s drives %d tree cells from (%.1f, %.1f) um, at their centre already" \
        [$driver_inst getName] [llength $sinks] $xd $yd]
      continue
    }
    # Otherwise a repeater at the centre of the slow sinks drives them, and
    # the long wire keeps one load, the repeater's input.
    lassign [nsu::eco_centre $slow] x y
    lassign [nsu::eco_point_in_core $x $y] x y
    set pins {}
    foreach iterm $slow {
      lappend pins [get_pins [$iterm getName]]
    }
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
  utl::info FLW 948 "ECO: $moved clock drivers moved to their sinks, $count clock repeaters"
  return [expr {$moved + $count}]
}

# A delay cell in front of a load pin, made in the database.
proc nsu::eco_delay_cell {iterm cell name net_name x y} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set new [odb::dbNet_create $block $net_name]
  $iterm disconnect
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $new
  $iterm connect $new
  lassign [nsu::inst_xy $inst] xi yi
  lassign [$inst getLocation] lx ly
  $inst setLocation [expr {$lx + [nsu::dbu [expr {$x - $xi}]]}] [expr {$ly + [nsu::dbu [expr {$y - $yi}]]}]
  $inst setPlacementStatus PLACED
  lappend ::nsu::eco_extra_nets $net $new
}

proc nsu::eco_centre {iterms} {
  set xc 0.0
  set yc 0.0
  foreach iterm $iterms {
    lassign [nsu::eco_pin_xy $iterm] x y
    set xc [expr {$xc + $x / [llength $iterms]}]
    set yc [expr {$yc + $y / [llength $iterms]}]
  }
  return [list $xc $yc]
}

# ------------------------------------------------------------------------------
# Pins on the notch's south-facing edge
# ------------------------------------------------------------------------------
# pins.tcl draws the arrival pins (arr_*) on the notch's south-facing edge
# half a pin length above that edge, inside the notch and its routing
# obstructions, where the L has no material: arr_data[14] spans y 94.770 to
# 95.270 um against the edge at 94.770 (run F13), and run F10's router left
# two M5 spacing markers between such a pin's wire and the obstruction. The
# departure pins on the west-facing edge lie inside the L. Each pin that lies
# inside the notch is placed again with the same size and layer, its top on
# the edge, and its net is routed again. A new floorplan takes the fix into
# pins.tcl instead.
proc nsu::eco_pins_into_outline {} {
  set block [ord::get_db_block]
  lassign [nsu::die] die_x0 die_y0 die_x1 die_y1 die_xn die_yn
  set moved 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x0 [nsu::um [$box xMin]]
        set y0 [nsu::um [$box yMin]]
        set x1 [nsu::um [$box xMax]]
        set y1 [nsu::um [$box yMax]]
        if {$x0 < $die_xn || $y0 < $die_yn - 1e-6} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        set height [expr {$y1 - $y0}]
        place_pin -pin_name [$bterm getName] -layer $layer \
          -location [list [expr {($x0 + $x1) / 2}] [expr {$die_yn - $height / 2}]] \
          -pin_size [list [expr {$x1 - $x0}] $height]
        if {[$bterm getNet] ne "NULL"} {
          lappend ::nsu::eco_extra_nets [$bterm getNet]
        }
        incr moved
      }
    }
  }
  utl::info FLW 964 "ECO: $moved pins moved out of the notch onto its south-facing edge"
  return $moved
}

# ------------------------------------------------------------------------------
# Port registers against the mean clock arrival
# ------------------------------------------------------------------------------
# The specification holds the registers on port paths within 5% of the period
# (62.5 ps) of the mean clock arrival at every corner, the mean of every
# register of the clock, as the constraints' at_mean_arrival takes it. The
# router's departure data registers sit behind a functional clock gate hung on
# a leaf, two buffer levels below the other registers' leaves: +57 ps at the
# slow corner at run F13's global route, +65 ps on F10's final database. A
# port register later than NSU_ECO_PORT_SKEW ps at the slow corner has its
# nearest clock gate, or itself where no gate stands on its clock path, take
# the clock one buffer level higher, which gave -24 ps on the departure data
# registers with placement parasitics (probe on F13's global route). The nets
# that lose and gain the pin are routed again.
proc nsu::eco_register_master {master} {
  return [regexp {^(SDF|DFF|DLL|DHL|DLH)} [$master getName]]
}

proc nsu::eco_port_registers {patterns} {
  set found [dict create]
  set seen [dict create]
  set pending {}
  foreach pattern $patterns {
    foreach bterm [nsu::ports $pattern] {
      if {[$bterm getNet] ne "NULL"} {
        lappend pending [list [$bterm getNet] [$bterm getIoType]]
      }
    }
  }
  # Through combinational cells only: forward from inputs to D and SI, back
  # from outputs to the driving registers.
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net direction
    if {[dict exists $seen [$net getName],$direction]} {
      continue
    }
    dict set seen [$net getName],$direction 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set forward [expr {$direction eq "INPUT"}]
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      if {[nsu::eco_register_master $master]} {
        if {!$forward || [[$iterm getMTerm] getName] in {D SI}} {
          dict set found [$inst getName] $inst
        }
      } elseif {![$master isBlock] && ![string match ICG* [$master getName]]} {
        foreach other [$inst getITerms] {
          if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
            lappend pending [list [$other getNet] $direction]
          }
        }
      }
    }
  }
  return [dict values $found]
}

proc nsu::eco_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Arrivals against the mean at the slow corner, read in a session with that
# corner alone (eco_port_arrivals.tcl) on the database written to odb, with
# the routed parasitics of RESULTS_DIR/eco_<tag>.spef, or, where spef is 0,
# with the global routes that the database holds. Returns a dictionary of
# register name to ps.
proc nsu::eco_port_offsets {odb tag {spef 1}} {
  set ::env(NSU_ECO_ODB) $odb
  set ::env(NSU_ECO_SDC) $::env(RESULTS_DIR)/eco_ports_$tag.sdc
  write_sdc $::env(NSU_ECO_SDC)
  set ::env(NSU_ECO_SPEF) [expr {$spef ? "$::env(RESULTS_DIR)/eco_$tag.spef" : ""}]
  set ::env(NSU_ECO_ARRIVALS) $::env(RESULTS_DIR)/eco_${tag}_arrivals.txt
  set ::env(NSU_ECO_SLOW_LIBS) $::env(SLOW_LIB_FILES)
  exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
    $::env(NSU_FLOW_DIR)/eco_port_arrivals.tcl >& $::env(LOG_DIR)/port_arrivals_$tag.log
  set offsets [dict create]
  set file [open $::env(NSU_ECO_ARRIVALS)]
  # Names keep the backslashes of escaped brackets: split on spaces.
  foreach line [split [read $file] "\n"] {
    set fields [split [string trim $line] " "]
    if {[llength $fields] == 2} {
      dict set offsets [lindex $fields 0] [lindex $fields 1]
    }
  }
  close $file
  if {[dict size $offsets] == 0} {
    utl::error FLW 974 "$tag: no register arrival read"
  }
  return $offsets
}

# The port registers are traced from the data ports of clk (the router's
# update, departure and arrival ports and the list port) and from the scan
# ports. Run F13's u_router_rx.store[166], over the limit at sign-off, is a
# chain's last register before scan_out, which a rule tracing the data ports
# alone missed. The fabric's ports (fab_clk) and the status ports are left
# out: with test_mode free in the flow's constraints their registers also
# take clk, and the mean of clk says nothing about them.
proc nsu::eco_all_port_registers {} {
  return [nsu::eco_port_registers {upd_* dep_* arr_* lst_* scan_in* scan_out*}]
}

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

# Clock sinks below a tree cell, counted until over limit
proc nsu::eco_subtree_sinks {inst limit} {
  set count 0
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets] > 0 && $count <= $limit} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set name [[$load getMaster] getName]
      if {[string match BUF* $name] || [string match ICG* $name]} {
        foreach out [$load getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } else {
        incr count
      }
    }
  }
  return $count
}

# A port register that no move can help takes faster cells on its clock
# path instead: every buffer from its clock pin up to the first cell that is
# no buffer (a clock gate or the root) is made as fast as the kit's flavours
# go (RVT to LVT to SLVT). The flavours share a footprint, so
# placement and routes stay. In run F16 u_walk_control.store[296] and
# store[304] stood +66.2 and +62.0 ps late at global route, +79.5 and
# +77.1 ps on the routed database (the specification allows 62.5 ps): the
# whole subtree under u_gate2's clk_centre_regs branch reads +71 to +80 ps
# there, behind five LVT delay buffers of the tree and three LVT levels, and
# the upper nets reached no closer than 23.8 um. The finish stage had made
# their leaf drivers SLVT, which left them over. The subtree's other
# registers move with them, which the repair after the clock round sees.
# Read on F16's final database, one corner a session, against the mean of
# every register of clk: store[296] +73.4 ps at SS and +54.0 ps at FF, and
# +29.1 and +41.5 ps with the buffers. The clock gate stays: made SLVT in
# the second try of the clean rebuild (run F19's first start), u_gate2 took
# its other branch along, and lane 0's port registers went from -38 to
# -71 ps at global route.
#
# The walk also stops below a buffer whose subtree clocks more than sinks
# registers and macros. In the clean rebuild of the mended RTL (run F23) three
# registers under the core's main trees took up to ten levels, their level-1
# and level-2 buffers among them, and the hold repair of the global route
# stage then began with 1,616 violators at -107 ps (+9.5 ps after the tree
# stage).
proc nsu::eco_port_chain_vt {inst off {sinks 400}} {
  set swapped {}
  set iterm [$inst findITerm CLK]
  for {set level 0} {$level < 16} {incr level} {
    set driver [nsu::eco_net_driver [$iterm getNet]]
    if {$driver eq ""} {
      break
    }
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      break
    }
    if {[nsu::eco_subtree_sinks $buffer $sinks] > $sinks} {
      break
    }
    set from [[$buffer getMaster] getName]
    while {[set faster [nsu::eco_faster_master [[$buffer getMaster] getName]]] ne ""} {
      $buffer swapMaster [[ord::get_db] findMaster $faster]
    }
    if {[[$buffer getMaster] getName] ne $from} {
      lappend swapped "[$buffer getName] [[$buffer getMaster] getName]"
    }
    set iterm [$buffer findITerm A]
  }
  utl::info FLW 990 [format "ECO: port register %s %+.1f ps late at the slow corner alone, %d clock path buffers made faster: %s" \
    [$inst getName] $off [llength $swapped] [join $swapped ", "]]
  return [llength $swapped]
}

proc nsu::eco_port_skew {bound offsets {reach 15}} {
  set corner "the slow corner alone"
  set latency $offsets
  set registers [nsu::eco_all_port_registers]
  set moved [dict create]
  set late 0
  set worst 0.0
  foreach inst $registers {
    if {![dict exists $latency [$inst getName]]} {
      continue
    }
    set off [dict get $latency [$inst getName]]
    set worst [expr {max($worst, abs($off))}]
    if {$off <= $bound} {
      continue
    }
    incr late
    # The nearest clock gate up the clock path through buffers, or the
    # register itself.
    set mover [$inst findITerm CLK]
    set iterm $mover
    for {set level 0} {$level < 8} {incr level} {
      set driver [nsu::eco_net_driver [$iterm getNet]]
      if {$driver eq ""} {
        break
      }
      set cell [[$driver getInst] getMaster]
      if {[string match ICG* [$cell getName]]} {
        set mover [[$driver getInst] findITerm CLK]
        break
      }
      if {![string match BUF* [$cell getName]]} {
        break
      }
      set iterm [[$driver getInst] findITerm A]
    }
    set key [[$mover getInst] getName]
    if {[dict exists $moved $key]} {
      continue
    }
    set net [$mover getNet]
    set driver [nsu::eco_net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      utl::warn FLW 957 [format "ECO: port register %s %+.1f ps late, no buffer above %s" \
        [$inst getName] $off [$mover getName]]
      dict set moved $key ""
      continue
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    # A register's own clock pin moves only onto a net whose driver stands
    # within reach um of it: in run F15's first try the rule hung
    # u_list_manager.prev_ptr[77] on an upper net of the tree driven from
    # 40 um away, and its clock pin read 87.4 ps at the typical corner (the
    # specification allows 60 ps). A clock gate's pin is no register clock
    # pin, and the gate drives its own tree.
    if {[$mover getInst] eq $inst} {
      set upper_driver [nsu::eco_net_driver $upper]
      if {$upper_driver eq ""} {
        continue
      }
      lassign [nsu::inst_xy [$upper_driver getInst]] xu yu
      lassign [nsu::inst_xy $inst] xr yr
      if {abs($xu - $xr) + abs($yu - $yr) > $reach} {
        utl::warn FLW 986 [format "ECO: port register %s %+.1f ps late, not moved: the driver above stands %.1f um away" \
          [$inst getName] $off [expr {abs($xu - $xr) + abs($yu - $yr)}]]
        nsu::eco_port_chain_vt $inst $off [expr {[info exists ::env(NSU_GRT_PORT_CHAIN_SINKS)] ? $::env(NSU_GRT_PORT_CHAIN_SINKS) : 400}]
        dict set moved $key ""
        continue
      }
    }
    $mover disconnect
    $mover connect $upper
    lappend ::nsu::eco_extra_nets $net $upper
    dict set moved $key [$upper getName]
    utl::info FLW 958 [format "ECO: %s (port register %s %+.1f ps late at %s) moved from %s to %s" \
      [$mover getName] [$inst getName] $off $corner [$net getName] [$upper getName]]
  }
  utl::info FLW 959 [format "ECO: %d port registers, worst %.1f ps off the mean at %s, %d over %.1f ps" \
    [llength $registers] $worst $corner $late $bound]
}

# ------------------------------------------------------------------------------
# Tie cells beside their loads
# ------------------------------------------------------------------------------
# The tree stage places the four group clock gates of u_test_clocks where the
# tree is rooted, and their tie cells (the gates' SE held low) stay where
# global placement left them: in run F14 u_gate2's tie cell stood 178 um from
# its gate, and its net, which repair_design leaves alone as a constant, gave
# sign-off's worst data-pin slew (0.358 ns at u_gate2.u_icg/SE at SS, limit
# 0.32 ns). A tie cell whose loads all lie over reach um away, and within
# twice that of their centre, moves to that centre; the legalizer then puts
# it on the nearest free site.
proc nsu::eco_tie_cells {reach} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [nsu::inst_xy $inst] xd yd
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      set loads {}
      foreach other [$net getITerms] {
        if {$other ne $iterm} {
          lappend loads $other
        }
      }
      if {[llength $loads] == 0} {
        continue
      }
      lassign [nsu::eco_centre $loads] xa ya
      set near 1e9
      set spread 0.0
      foreach load $loads {
        lassign [nsu::eco_pin_xy $load] x y
        set near [expr {min($near, abs($x - $xd) + abs($y - $yd))}]
        set spread [expr {max($spread, abs($x - $xa) + abs($y - $ya))}]
      }
      if {$near <= $reach || $spread > 2 * $reach} {
        continue
      }
      lassign [nsu::eco_point_in_core $xa $ya] x y
      lassign [$inst getLocation] lx ly
      $inst setLocation [expr {$lx + [nsu::dbu [expr {$x - $xd}]]}] [expr {$ly + [nsu::dbu [expr {$y - $yd}]]}]
      $inst setPlacementStatus PLACED
      utl::info FLW 975 [format "ECO: tie cell %s moved from (%.1f, %.1f) to (%.1f, %.1f) um, beside its %d loads" \
        [$inst getName] $xd $yd $x $y [llength $loads]]
      lappend ::nsu::eco_extra_nets $net
      incr moved
    }
  }
  utl::info FLW 976 "ECO: $moved tie cells moved beside their loads"
  return $moved
}
