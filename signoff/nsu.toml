# ==============================================================================
# nsu.toml : sign-off configuration of the neighbor-search unit
# ==============================================================================
include = "signoff/nsu.limits.toml"
design  = "design.json"

[files]
synth = "build/nsu/results/asap7/nsu/base/1_2_yosys.v"
odb   = "build/nsu/results/asap7/nsu/base/6_final.odb"
gds   = "build/nsu/results/asap7/nsu/base/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/nsu_func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/nsu_mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nsu_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/nsu_capture.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# The kit ships no behavioural model of fakeram7_128x64, and the others OR
# their writes, so the project's own models stand for all four.
[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# Macro power when accessed every cycle, as the specification gives it.
[power]
mode     = "func"
workload = "test=workload"

[power.macro_mw]
fakeram_256x128 = 2.0
fakeram_256x64  = 2.0
fakeram7_128x64 = 1.2
fakeram7_256x32 = 1.2
