# ==============================================================================
# views.tcl : timing model, netlists, abstract and scan file of nsu
# ==============================================================================
source $::env(NSU_FLOW_DIR)/setup.tcl

# One corner a session, because with several loaded the fast model takes the
# slow clock-to-output and hides hold misses at the top.
set corner $::env(NSU_CORNER)
set views $::env(NSU_VIEWS)
file mkdir $views

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(NSU_ODB)
read_spef $::env(NSU_SPEF)

# ------------------------------------------------------------------------------
# Functional constraints of the model
# ------------------------------------------------------------------------------
# The model counts the input driver into every arc, so the driving cells are
# left out and the top applies its own. The port delays are left out too,
# because the model times every port from the port itself.
set model_sdc [file join $::env(OBJECTS_DIR) nsu_func_model.sdc]
set source [open $views/nsu_func.sdc]
set target [open $model_sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^(set_driving_cell|set_input_delay|set_output_delay)\s} $line]} {
    puts $target $line
  }
}
close $source
close $target
read_sdc $model_sdc
# Clock gates whose enable the mode holds at 1 pass no edge in OpenSTA,
# which leaves every register of clk untimed.
nsu::release_gate_enables

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------
write_timing_model -library_name nsu_$corner -cell_name nsu $views/nsu_$corner.lib
utl::info FLW 941 "views: $corner timing model written to $views/nsu_$corner.lib"

# ------------------------------------------------------------------------------
# Netlists, abstract and scan chains
# ------------------------------------------------------------------------------
# These do not depend on the corner and are written in the slow session.
if {$corner eq "slow"} {
  write_verilog $views/nsu.v
  write_verilog -include_pwr_gnd $views/nsu_lvs.v
  source $::env(NSU_FLOW_DIR)/views_abstract.tcl
  source $::env(NSU_FLOW_DIR)/views_scan.tcl
}
