# ==============================================================================
# power_shift.toml : power and IR on scan shift
# ==============================================================================
# Random scan data toggles half of the flops on each group's shift edge, and
# the macros take a tenth of their access power, as the specification gives.
[power]
mode     = "shift"
workload = "+test=shift_power"

[power.macro_mw]
fakeram_256x128 = 0.2
fakeram_256x64  = 0.2
fakeram7_128x64 = 0.12
fakeram7_256x32 = 0.12
