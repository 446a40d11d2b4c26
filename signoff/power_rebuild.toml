# ==============================================================================
# power_rebuild.toml : power and IR on the sustained rebuild run
# ==============================================================================
[power]
mode     = "func"
workload = "test=workload"

# Sign-off adds these figures to what each macro's Liberty gives. The
# specification's figure is the macro's whole power, and the Liberty part
# (clock-pin energy on both edges, leakage and pin switching) already exceeds
# it, so nothing is added (Oarfish-NSU Specification, section 13.3).
[power.macro_mw]
fakeram_256x128 = 0.0
fakeram_256x64  = 0.0
fakeram7_128x64 = 0.0
fakeram7_256x32 = 0.0
