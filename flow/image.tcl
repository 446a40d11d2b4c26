# ==============================================================================
# image.tcl : placed nsu written as DEF for the layout picture
# ==============================================================================
read_db $::env(NSU_ODB)
write_def $::env(NSU_DEF)
