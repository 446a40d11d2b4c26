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
proc nsu::grt_clock_pins {tag threshold} {
  orfs_write_db $::env(RESULTS_DIR)/5_0_grt_$tag.odb
  set pins [nsu::eco_clock_pins_over $::env(RESULTS_DIR)/5_0_grt_$tag.odb grt_$tag $threshold 0]
  file delete $::env(RESULTS_DIR)/5_0_grt_$tag.odb
  return $pins
}

proc nsu::grt_clock_round {} {
  set start [clock seconds]
  set slow [nsu::grt_clock_pins before $::env(NSU_GRT_CLOCK_SLEW)]
  # insert_buffer -location needs the detailed placer's grid, which this
  # session builds on its first legalization.
  detailed_placement
  set before [nsu::eco_snapshot]
  set ::nsu::eco_extra_nets {}
  global_route -start_incremental
  nsu::eco_clock_repeaters $slow $::env(NSU_GRT_CLOCK_BUFFER) $::env(NSU_GRT_CLOCK_REACH)
  nsu::eco_port_skew $::env(NSU_GRT_PORT_SKEW)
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
  nsu::grt_clock_pins after $::env(NSU_GRT_CLOCK_SLEW)
  nsu::grt_clock_pins limit 60
  nsu::eco_port_skew 1000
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
