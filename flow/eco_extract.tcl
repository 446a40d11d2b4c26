# ==============================================================================
# eco_extract.tcl : routed parasitics in a session of their own
# ==============================================================================
read_db $::env(NSU_ECO_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(NSU_ECO_SPEF)
