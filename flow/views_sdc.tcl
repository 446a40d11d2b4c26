# ==============================================================================
# views_sdc.tcl : one mode's constraints of nsu as plain SDC
# ==============================================================================
set mode $::env(NSU_MODE)
set views $::env(NSU_VIEWS)
file mkdir $views

# Both corners are loaded, so that the register taken as the mean clock
# arrival is the one nearest the mean at the slow and the fast corner alike.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(NSU_ODB)
read_spef -corner slow $::env(NSU_SPEF)
read_spef -corner fast $::env(NSU_SPEF)

# ------------------------------------------------------------------------------
# Mode constraints
# ------------------------------------------------------------------------------
# The mode's file takes its port budgets from the sign-off command's clock
# arrival procedures. write_sdc resolves them into plain numbers against the
# named clocks, each with the register nearest the mean arrival as its
# reference pin, so that the file needs no more than an SDC reader.
set ::clock_tree_built 1
read_sdc $::env(NSU_MODE_SDC_DIR)/nsu_$mode.sdc
write_sdc -no_timestamp -digits 4 $views/nsu_$mode.sdc
utl::info FLW 940 "views: $mode constraints written to $views/nsu_$mode.sdc"
