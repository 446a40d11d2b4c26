# ==============================================================================
# link_slack.tcl : slack of the link bank address path on a database
# ==============================================================================
# The requirements name the path from a fetched next pointer to a link bank
# address as the block's known risk. This reads the worst setup paths into the
# link macros' address and enable pins at the slow corner, on the database
# NSU_LINK_ODB with its extraction NSU_LINK_SPEF (or the placement estimate
# where none is given), and on the constraints NSU_LINK_SDC.
source $::env(NSU_FLOW_DIR)/setup.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(NSU_LINK_ODB)
read_sdc $::env(NSU_LINK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(NSU_LINK_SPEF)] && $::env(NSU_LINK_SPEF) ne ""} {
  read_spef $::env(NSU_LINK_SPEF)
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set pins {}
foreach macro {u_link0.u_macro u_link1.u_macro} {
  set inst [[ord::get_db_block] findInst $macro]
  if {$inst eq "NULL"} {
    utl::error FLW 1060 "link_slack: no macro $macro"
  }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[string match addr_in* $name] || $name eq "ce_in"} {
      lappend pins [get_pins "$macro/$name"]
    }
  }
}
if {[llength $pins] == 0} {
  utl::error FLW 1061 "link_slack: no address pin found"
}
set worst ""
foreach pin $pins {
  set slack [get_property $pin slack_max]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
utl::info FLW 1062 [format "link_slack: %d pins, worst setup slack %.1f ps" [llength $pins] $worst]
report_checks -path_delay max -to $pins -group_path_count 3 -endpoint_path_count 1 -digits 1 -fields {fanout cap slew}
