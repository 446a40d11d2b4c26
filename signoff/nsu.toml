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

# ------------------------------------------------------------------------------
# Ports outside the specification's budgets
# ------------------------------------------------------------------------------
# The specification budgets the functional ports in func, mbist and capture.
# Shift mode keeps the same budgets on the core clock, and the AHB port keeps
# half the period of the clock that reaches the fabric registers in each test
# mode (the core clock, or the group 0 shift clock in shift).
[[timing.port]]
name      = "upd_*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "dep_*"
modes     = ["shift"]
input_ns  = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "arr_*"
modes     = ["shift"]
input_ns  = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "lst_*"
modes     = ["shift"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "ahb_*"
modes     = ["mbist", "capture"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# The interrupt leaves with the AHB read data.
[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 1.0]
load_ff   = 10

[[timing.port]]
name      = "irq"
modes     = ["mbist", "capture"]
output_ns = [0.0, 0.625]
load_ff   = 10

[[timing.port]]
name      = "irq"
modes     = ["shift"]
output_ns = [0.0, 2.5]
load_ff   = 10

# Test status goes to the test controller on the core clock, with half the
# period as its budget.
[[timing.port]]
name      = "mbist_*"
output_ns = [0.0, 0.625]
load_ff   = 10

[[timing.port]]
name      = "scan_phase*"
output_ns = [0.0, 0.625]
load_ff   = 10

# Clocks, resets and the static test pins see the same driver as the data.
[[timing.port]]
name   = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "fab_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "*rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "test_mode"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "scan_en"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "mbist_run"
driver = "BUFx2_ASAP7_75t_R"
