# ==============================================================================
# power_rebuild.toml : power and IR on the sustained rebuild run
# ==============================================================================
# Macro power when accessed every cycle, as the specification gives it.
[power]
mode     = "func"
workload = "test=workload"

[power.macro_mw]
fakeram_256x128 = 2.0
fakeram_256x64  = 2.0
fakeram7_128x64 = 1.2
fakeram7_256x32 = 1.2
