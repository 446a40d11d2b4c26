# ==============================================================================
# nsu.limits.toml : specification limits of the neighbor-search unit
# ==============================================================================
kind  = "block"
kit   = "asap7"

# Ceiling on the synthesized size, twice the 50,000-cell estimate, because
# synthesis settings alone move the count by half.
cells = 100000

[limits]
# Static drop of 3% per rail at 1.25 times each workload's power, which is
# 3.0 / 1.25 = 2.4% at the power that the workload itself gives.
ir_drop_pct = 2.4

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[timing]
# Bound on every clock-domain crossing and asynchronous input: one core period.
max_delay_ns = 1.25

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
[[timing.clock]]
name           = "clk"
modes          = ["func", "mbist", "shift", "capture"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "fab_clk"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.035]

# Staggered shift clocks, one per regional group, 200 MHz each
[[timing.clock]]
name           = "shift_clk*"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.035]

# Fabric registers in test mode, clocked from the core clock. Optional,
# because the core clock may simply propagate through the static test mux.
[[timing.clock]]
name           = "fab_test_clk"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.035]
optional       = true

[[timing.clock]]
name           = "fab_test_clk"
modes          = ["mbist", "capture"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.035]
optional       = true

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------
# Integrator, west edge
[[timing.port]]
name      = "upd_*"
modes     = ["func", "mbist", "capture"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Halo-exchange router links, notch edges
[[timing.port]]
name      = "dep_*"
modes     = ["func", "mbist", "capture"]
input_ns  = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "arr_*"
modes     = ["func", "mbist", "capture"]
input_ns  = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Force-pipeline list port, south edge
[[timing.port]]
name      = "lst_*"
modes     = ["func", "mbist", "capture"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# AHB-Lite configuration, north edge, on the fabric clock
[[timing.port]]
name      = "ahb_*"
modes     = ["func"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Scan data, north edge, on the staggered shift clocks
[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# ------------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------------
# In-cell updates accepted every cycle
[[goal]]
figure = "bench_incell_update_interval"
max    = 1.0

# Cell moves accepted every four cycles
[[goal]]
figure = "bench_move_update_interval"
max    = 4.0

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# Frozen at RTL freeze from the scan netlist's cell and macro area at 54%
# utilization: an L of 280.692 x 187.380 um with the northeast quarter cut
# out, counted here as its bounding box (52,596.1 um2).
[[goal]]
figure = "die_area_um2"
max    = 52600
