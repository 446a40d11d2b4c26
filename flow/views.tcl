# ==============================================================================
# views.tcl : abstract LEF and one corner's timing model of nsu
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
# Functional constraints
# ------------------------------------------------------------------------------
# The model counts the input driver into every arc, so the inputs are driven
# ideally here and the top applies its own drivers.
set ::clock_tree_built 1
read_sdc $::env(NSU_MODE_SDC_DIR)/nsu_func.sdc
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
write_timing_model -library_name nsu_$corner $views/nsu_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/nsu.lef
}
