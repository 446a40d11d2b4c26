# ==============================================================================
# drift_probe.tcl : endpoint slacks at one corner, for scripts/drift_margins.py
# ==============================================================================
# Reads one database at one corner, in a session of its own, and writes every
# endpoint within 80 ps of a miss with its slack in ps ("endpoint slack" a
# line): hold at FF, setup at SS. Run it on a run's global route database
# (DRIFT_SPEF empty: the global routes that the database holds, with the
# platform's layer parasitics) and on its routed database with the sign-off
# run's extraction for that corner; scripts/drift_margins.py compares the two.
#
#   DRIFT_CORNER=FF|SS DRIFT_ODB=... DRIFT_SDC=... DRIFT_SPEF=... DRIFT_OUT=... \
#     openroad -exit -no_init -threads 3 scripts/drift_probe.tcl
#
# flow/drift_margins.txt was made from run F14 this way: 5_1_grt.odb with
# 5_1_grt.sdc, and the sign-off run's layout/final.odb with
# parasitics/FF.spef and SS.spef, each read with 5_1_grt.sdc.
set platform /opt/orfs/flow/platforms/asap7
source $platform/liberty_suppressions.tcl
set corner $::env(DRIFT_CORNER)
if {$corner ni {FF SS}} {
  error "DRIFT_CORNER must be FF or SS, not $corner"
}
foreach lib [glob $platform/lib/NLDM/*_${corner}_*.lib*] {
  read_liberty $lib
}
foreach lib [glob $platform/lib/NLDM/fakeram*.lib] {
  read_liberty $lib
}
read_db $::env(DRIFT_ODB)
set ::clock_tree_built 1
read_sdc $::env(DRIFT_SDC)
if {$::env(DRIFT_SPEF) eq ""} {
  source $platform/setRC.tcl
  estimate_parasitics -global_routing
} else {
  read_spef $::env(DRIFT_SPEF)
}
set_propagated_clock [all_clocks]
set side [expr {$corner eq "FF" ? "min" : "max"}]
set out [open $::env(DRIFT_OUT) w]
set count 0
foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 80] {
  puts $out "[get_full_name [get_property $path endpoint]] [format %.1f [get_property $path slack]]"
  incr count
}
close $out
if {$count == 0} {
  error "no endpoint within 80 ps read"
}
puts "drift probe: $corner $side, $count endpoints within 80 ps, worst [format %.1f [sta::worst_slack -$side]] ps"
