# ==============================================================================
# eco_check_drc.tcl : the detailed router's own check of the start database
# ==============================================================================
# The router's check finds markers in release 1.0's routed database, which
# the sign-off deck passes (router probe record, section 2: 24 in a window of
# 30 by 30 um). An ECO route pass reports them again wherever it works, so
# its markers are compared with this list, and only the others count as the
# patch's own. The clock nets' non-default rules are taken off as in the ECO
# route (router probe record, section 5). The check runs in a session of its
# own, since a router started after it keeps the whole die.
read_db $::env(NSU_CHECK_ODB)
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
set rules 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr rules
  }
}
set start [clock seconds]
drt::check_drc -output_file $::env(NSU_CHECK_RPT)
utl::info FLW 1050 "ECO route: router check of the start database took [expr {[clock seconds] - $start}] s, with the rule taken off $rules clock nets"
