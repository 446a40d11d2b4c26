# ==============================================================================
# eco_timing.tcl : timing repair of the patch before routing
# ==============================================================================
source $::env(NSU_FLOW_DIR)/setup.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(NSU_PATCH_ODB)
set block [ord::get_db_block]
read_sdc $::env(NSU_START_SDC)
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# The start's extraction stands for every net that keeps its wires, and the
# placement estimate for the patch's nets. The estimate comes first, since
# reading the extraction replaces it on the nets that the file holds.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(NSU_START_SPEF)
}

# ------------------------------------------------------------------------------
# Patch cells and nets
# ------------------------------------------------------------------------------
set patch_insts [dict create]
set file [open $::env(NSU_PATCH_DIR)/added.txt]
foreach line [split [read $file] "\n"] {
  if {[llength $line] == 2} {
    dict set patch_insts [string map {"\[" "\\\[" "\]" "\\\]"} [lindex $line 1]] 1
  }
}
close $file
set patch_nets [dict create]
set file [open $::env(NSU_PATCH_DIR)/nets.txt]
foreach name [split [read $file] "\n"] {
  if {$name ne ""} {
    dict set patch_nets $name 1
  }
}
close $file

proc nsu::eco_timing_report {tag} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  utl::info FLW 1030 [format "ECO timing %s: worst setup %.1f ps, worst hold %.1f ps, %d setup and %d hold violators" \
    $tag $setup $hold [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}

# ------------------------------------------------------------------------------
# Hold buffers on the patch
# ------------------------------------------------------------------------------
# Patch cells by their database name, as the list above keeps them.
proc nsu::eco_patch_cell {name} {
  upvar #0 patch_insts patch_insts
  return [dict exists $patch_insts $name]
}

proc nsu::eco_hold_buffers {margin rounds} {
  upvar #0 patch_insts patch_insts
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(NSU_ECO_HOLD_BUFFER)]
  if {$master eq "NULL"} {
    utl::error FLW 1032 "ECO timing: no master $::env(NSU_ECO_HOLD_BUFFER)"
  }
  set serial 0
  for {set round 0} {$round < $rounds} {incr round} {
    # The path ends go stale with any later timing query or edit, so their
    # pins are taken first, then the setup slack of each, and only then does
    # a buffer go in.
    set pins {}
    foreach end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin] {
      lappend pins [$end pin]
    }
    set ends {}
    foreach pin $pins {
      lappend ends [list [sta::sta_to_db_pin $pin] [get_property $pin slack_max]]
    }
    set added 0
    set start_ends 0
    set no_room 0
    foreach end $ends {
      lassign $end iterm setup_slack
      if {$iterm eq "NULL" || $iterm eq ""} {
        incr start_ends
        continue
      }
      set inst [$iterm getInst]
      set net [$iterm getNet]
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {![nsu::eco_patch_cell [$inst getName]] &&
          ($driver eq "" || ![nsu::eco_patch_cell [$driver getName]])} {
        incr start_ends
        continue
      }
      # A buffer costs about 25 ps at the slow corner.
      if {$setup_slack < $::env(NSU_ECO_HOLD_SETUP_ROOM)} {
        incr no_room
        continue
      }
      while {[$block findInst "eco_hold_$serial"] ne "NULL"} {
        incr serial
      }
      set name "eco_hold_$serial"
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      set new_net [odb::dbNet_create $block "${name}_net"]
      $iterm disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $new_net
      $iterm connect $new_net
      dict set patch_insts $name 1
      incr added
    }
    utl::info FLW 1033 [format "ECO hold round %d: %d patch endpoints buffered, %d start endpoints under %s ps left alone, %d without setup room" \
      $round $added $start_ends $margin $no_room]
    if {$added == 0} {
      break
    }
  }
  global_connect
}

set_propagated_clock [all_clocks]
nsu::eco_timing_report patched
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1 -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1

# ------------------------------------------------------------------------------
# Repair on the patch alone
# ------------------------------------------------------------------------------
# Every start cell and every net that the patch leaves alone is held, so the
# repair sizes and buffers only the new logic, and no start cell moves.
set held_insts 0
foreach inst [$block getInsts] {
  if {![dict exists $patch_insts [$inst getName]]} {
    $inst setDoNotTouch 1
    incr held_insts
  }
}
set held_nets 0
foreach net [$block getNets] {
  if {![dict exists $patch_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
utl::info FLW 1031 "ECO timing: $held_insts cells and $held_nets nets held"

if {$::env(NSU_ECO_PATCH_REPAIR)} {
  repair_design
  repair_timing -setup -setup_margin $::env(NSU_ECO_PATCH_SETUP_MARGIN) -sequence sizeup -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
  nsu::eco_timing_report repaired
  # Hold: the new registers of the walker turn sit on late leaves of the
  # centre clock, and their reset paths from the core synchronizer are short
  # (-21.5 ps at FF in the first timing of the walker-turn patch).
  # repair_timing -hold cannot be held to the patch: with the start's 1,091
  # endpoints under the margin it chose a start net and stopped (RSZ-3009).
  # A buffer therefore goes before each data pin under the margin whose
  # register or driver belongs to the patch, a round at a time.
  nsu::eco_hold_buffers $::env(NSU_ECO_PATCH_HOLD_MARGIN) $::env(NSU_ECO_PATCH_HOLD_ROUNDS)
  nsu::eco_timing_report "hold repaired"

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $patch_insts [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(NSU_START_SPEF)
  }
  nsu::eco_timing_report legalized
}
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1 -fields {fanout cap slew}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
write_db $::env(NSU_TIMED_ODB)
