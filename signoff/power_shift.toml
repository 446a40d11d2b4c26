# ==============================================================================
# power_shift.toml : power and IR on scan shift
# ==============================================================================
# Random scan data toggles half of the flops on each group's shift edge.
[power]
mode     = "shift"
workload = "+test=shift_power"

# The Liberty part of each macro's power in shift already exceeds a tenth of
# its access power, so nothing is added (Oarfish-NSU Specification, section
# 13.3).
[power.macro_mw]
fakeram_256x128 = 0.0
fakeram_256x64  = 0.0
fakeram7_128x64 = 0.0
fakeram7_256x32 = 0.0
