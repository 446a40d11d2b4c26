# ==============================================================================
# nsu.toml : sign-off configuration of the neighbor-search unit
# ==============================================================================
include = ["signoff/nsu.limits.toml", "signoff/bumps.toml", "signoff/power_$workload.toml",
           "signoff/frozen_fallback.toml"]
design  = "design.json"

# The sustained rebuild run gives the power for IR, and -D workload=shift
# gives the shift workload to the same limit.
[vars]
workload = "rebuild"

# Release 1.1 follows the issue's fallback: the full flow of the new RTL with
# release 1.0's floorplan, pin, grid and tree scripts (make finish, run F16),
# since the functional ECO on release 1.0's layout does not route
# (runs/eco_1_1.rst, sections 3 and 7). The ECO's database would be read with
# files.synth = build/nsu/.../1_2_yosys_eco.v, odb and gds from build/eco, and
# signoff/frozen.toml in place of frozen_fallback.toml.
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
# Crossings
# ------------------------------------------------------------------------------
# Configuration bundle, fabric to core: four-phase handshake with a commit
# phase. The phase codes cross through two-stage synchronizers, and the
# staging register loads the fabric registers only on the synchronized
# request, while the fabric holds them or aborts the transfer.
[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc_cfg.src_phase"]
to     = ["u_cdc_cfg.u_request_sync.stage1"]
reason = "request phase of the configuration handshake, Gray coded"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc_cfg.dst_phase"]
to     = ["u_cdc_cfg.u_reply_sync.stage1"]
reason = "reply phase of the configuration handshake, Gray coded"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc_cfg.dst_empty"]
to     = ["u_cdc_cfg.g_resend.u_empty_sync.stage1"]
reason = "the core holds no configuration, so the fabric sends it again"

[[crossing]]
scheme = "qualified"
from   = ["reg_cell_shift", "reg_lo_x", "reg_lo_y", "reg_lo_z", "reg_hi_x", "reg_hi_y", "reg_hi_z",
          "reg_drift_limit", "reg_list_radius"]
to     = ["u_cdc_cfg.staging"]
reason = "loaded on the synchronized request only, and the commit phase drops a bundle that a write disturbed"

# Status snapshot, core to fabric: the same handshake, with the data held in
# a core register for the whole transfer.
[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc_status.src_phase"]
to     = ["u_cdc_status.u_request_sync.stage1"]
reason = "request phase of the status handshake, Gray coded"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc_status.dst_phase"]
to     = ["u_cdc_status.u_reply_sync.stage1"]
reason = "reply phase of the status handshake, Gray coded"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc_status.g_hold.hold"]
to     = ["u_cdc_status.staging"]
reason = "held from the request to the release, and loaded on the synchronized request only"

# Resets: asynchronous assertion, release through two stages in func and
# mbist. Capture bypasses the synchronizers, so that the tester drives reset
# directly, and holds both pins steady around every capture edge.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst_sync_core.stage1", "u_rst_sync_core.stage2"]
modes  = ["func", "mbist"]
reason = "core reset, released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["fab_rst_n"]
to     = ["u_rst_sync_fab.stage1", "u_rst_sync_fab.stage2"]
modes  = ["func", "mbist"]
reason = "fabric reset, released through its synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "fab_rst_n"]
modes  = ["capture"]
reason = "capture bypasses the reset synchronizers, and the tester holds both reset pins steady around capture edges"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# Scan flops, chains, lockup latches and scan port buffers are added by the
# flow after synthesis, so equivalence compares functional mode only.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan is inserted after synthesis; functional mode holds scan_en low"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "HTRANS[0] only tells SEQ from NONSEQ, which the slave takes alike"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a chain of group 0 passes from fabric to core registers, open while the fabric clock is low"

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

# Outside shift the scan inputs are not shifted in, and each scan output shows
# the last register of its chain. Both keep half the core period, as the
# list port does, so that a tester can sample a capture result at speed.
[[timing.port]]
name      = "scan_in*"
modes     = ["mbist", "capture"]
input_ns  = [0.0, 0.625]
driver    = "BUFx2_ASAP7_75t_R"

# In func the scan inputs are static, and the first register of chains 0 to 3
# is a fabric register, so scan_in crosses to fab_clk under the one-period
# bound of every crossing, which keeps the core clock's mean arrival. Half the
# core period then left 0.6 ns for the scan_in buffer and the hold buffers
# behind it (run F8: -0.23 ns at SS). A fifth of the period leaves 1.0 ns.
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.25]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_out*"
modes     = ["func", "mbist", "capture"]
output_ns = [0.0, 0.625]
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
