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

proc nsu::eco_extract {tag} {
  set spef $::env(RESULTS_DIR)/eco_$tag.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  # One extraction serves both corners, read for each of them.
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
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

# Location, orientation and master of every instance, so that the nets of new,
# moved and resized cells are found after legalization.
proc nsu::eco_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] \
      [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $snapshot
}

proc nsu::eco_changed_nets {before} {
  set nets [dict create]
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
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

set_propagated_clock [all_clocks]
nsu::eco_extract routed
set hold_violators [nsu::eco_report routed]
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -digits 1

# In run F8 the repair stopped with RSZ-0074 (no tree from the global routes
# of a net that the detailed router had routed), so the repair is switched off
# (NSU_ECO_REPAIR = 0) until it is mended, and the stage only reports.
if {!$::env(NSU_ECO_REPAIR)} {
  utl::warn FLW 946 "ECO repair switched off: $hold_violators hold violators stand"
} elseif {$hold_violators == 0 && [sta::worst_slack -max] >= 0} {
  utl::info FLW 942 "ECO: no violator after routing, the routed database stands"
} else {
  if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
  }
  set before [nsu::eco_snapshot]
  remove_fillers
  global_route -start_incremental
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  # The platform bars the HB delay cells with every *xp* cell. They give three
  # to four times a BUFx2's delay in about its area, so each hold miss of up
  # to 150 ps takes a few cells instead of ten.
  unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
  set start [clock seconds]
  # Setup first, so that the hold buffers see the final data paths, and then
  # hold at both corners with the tree stage's margin.
  if {[sta::worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -verbose
  }
  repair_timing -hold -hold_margin $::env(NSU_ECO_HOLD_MARGIN) -verbose
  utl::info FLW 945 "ECO repair took [expr {[clock seconds] - $start}] s"
  # Unchanged cells are locked so that the legalizer moves new and resized ones
  # only.
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]] &&
        [lindex [dict get $before [$inst getName]] 3] eq [[$inst getMaster] getName]} {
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
  foreach net [nsu::eco_changed_nets $before] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

  set droute_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
  detailed_route {*}$droute_args
  set rounds 1
  while {[check_antennas] && $rounds < $::env(NSU_ECO_ANTENNA_ROUNDS)} {
    repair_antennas
    detailed_route {*}$droute_args
    incr rounds
  }
  if {![design_is_routed]} {
    utl::error FLW 944 "ECO left unrouted nets"
  }
  filler_placement $::env(NSU_FILL_CELLS)
  check_placement
  global_connect

  nsu::eco_extract eco
  nsu::eco_report eco
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
