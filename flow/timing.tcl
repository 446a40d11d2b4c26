# ==============================================================================
# timing.tcl : one mode's timing of a placed nsu at the slow corner
# ==============================================================================
source $::env(NSU_FLOW_DIR)/setup.tcl

set mode $::env(NSU_MODE)
set report_dir $::env(NSU_TIMING_DIR)
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
read_db $::env(NSU_ODB)
read_sdc $::env(NSU_MODE_SDC_DIR)/nsu_$mode.sdc

nsu::release_gate_enables
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
set summary [open $report_dir/$mode.summary w]
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set tns [sta::total_negative_slack_cmd max]
puts $summary [format "mode %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" \
  $mode [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
close $summary

tee -file $report_dir/$mode.checks.rpt { check_setup -verbose }
tee -file $report_dir/$mode.endpoints.rpt {
  report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack \
    -format end -digits 1
}
tee -file $report_dir/$mode.setup.rpt {
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {fanout cap slew} -digits 1
}
tee -file $report_dir/$mode.hold.rpt {
  report_checks -path_delay min -group_path_count 10 -digits 1
}
tee -file $report_dir/$mode.clocks.rpt { report_clock_properties }
puts [format "nsu timing %-8s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" \
  $mode [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
