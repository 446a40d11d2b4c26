# ==============================================================================
# views_ports.tcl : port paths of nsu for the timing model check
# ==============================================================================
source $::env(NSU_FLOW_DIR)/setup.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(NSU_ODB)
read_spef $::env(NSU_SPEF)
read_sdc [file join $::env(OBJECTS_DIR) nsu_func_model.sdc]
nsu::release_gate_enables

# write_timing_model leaves the OCV derates out of the model, so the database
# is timed without them to compare like with like.
unset_timing_derate

# ------------------------------------------------------------------------------
# Port paths for the model check
# ------------------------------------------------------------------------------
# Each port is timed alone against its clock with no budget, here on the
# database and the extracted parasitics, and by views_check.tcl on the model.
# The ports are timed in a session of their own, so that the delays set here
# never reach a written model.
set slacks [open $::env(NSU_PORT_SLACKS) w]
foreach {port clock} $::env(NSU_CHECK_PORTS) {
  set pin [get_ports $port]
  if {[get_property $pin direction] eq "input"} {
    set_input_delay 0 -clock $clock $pin
    set side -from
  } else {
    set_output_delay 0 -clock $clock $pin
    set side -to
  }

  # The path ends belong to the search and are freed by its next query, so
  # each slack is read at once. Reading the setup end after the hold query
  # crashed OpenSTA with signal 11.
  set line [list $port $clock]
  foreach path_delay {max min} {
    set paths [find_timing_paths $side $pin -path_delay $path_delay]
    if {[llength $paths] == 0} {
      utl::warn FLW 942 "views: the database times no $path_delay path through port $port on $clock"
      lappend line untimed
    } else {
      lappend line [format %.1f [get_property [lindex $paths 0] slack]]
    }
  }
  puts $slacks [join $line " "]
}
close $slacks
