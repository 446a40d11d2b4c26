# ==============================================================================
# eco_port_arrivals.tcl : clock arrivals of the registers against the mean at
# the slow corner, in a session of their own
# ==============================================================================
# The specification holds the registers on port paths within 5% of the period
# of the mean clock arrival at every corner, and the constraints measure that
# mean with one corner loaded. With the slow and the fast corner loaded in one
# session, as the flow's stages have them, the slow corner's arrivals read
# wrong: run F14's global route stage read the departure data registers at
# +40.3 ps against the mean, and a session with the slow corner alone read
# +58.4 ps on the same database (runs/f14_route.rst, section 2). This session
# reads the database written by the caller (NSU_ECO_ODB), the slow Liberty
# only (NSU_ECO_SLOW_LIBS), the constraints that the caller wrote
# (NSU_ECO_SDC) and the routed parasitics (NSU_ECO_SPEF), or at the global
# route stage the global routes that the database holds, and writes each
# register's clock arrival of clk against the mean in ps, one register a line,
# to NSU_ECO_ARRIVALS. The arrivals are the constraints' own measure
# (clock_arrival, sourced from the sign-off tool's SDC helpers). The flow's
# constraints leave test_mode free, so the fabric's registers take clk as
# well as fab_clk there; in the functional mode they take fab_clk alone, so
# they are left out, and the mean is taken over the registers of clk alone.
# (The functional mode's constraints cannot be read here: with test_mode held
# low the group clock gates' enables are constant, and OpenSTA passes no edge
# through such a gate with the kit's Liberty.)
foreach lib $::env(NSU_ECO_SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(NSU_ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(NSU_ECO_SDC)
if {$::env(NSU_ECO_SPEF) ne ""} {
  read_spef $::env(NSU_ECO_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing
}
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
lassign [::clock_arrival::measure clk] name pins means
if {[dict size $means] != 1} {
  utl::error FLW 971 "port arrivals: expected one corner, found [dict size $means] ($means)"
}
set arrivals [dict create]
set fabric 0
dict for {pin corners} $pins {
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  if {"fab_clk" in $clocks} {
    incr fabric
    continue
  }
  dict set arrivals [[sta::sta_to_db_pin $pin] getInst] [lindex [dict values $corners] 0]
}
if {[dict size $arrivals] == 0} {
  utl::error FLW 972 "port arrivals: no register of clk found"
}
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
set out [open $::env(NSU_ECO_ARRIVALS) w]
set count 0
dict for {inst time} $arrivals {
  puts $out [format "%s %.2f" [$inst getName] [expr {($time - $mean) * 1e12}]]
  incr count
}
close $out
utl::info FLW 973 [format "slow corner alone: %d registers of clk, mean arrival %.1f ps; %d of the fabric left out" \
  $count [expr {$mean * 1e12}] $fabric]
