# -----------------------------------------------------------------------------
# rance_rwe_qp96.limits.toml    Sign-off limits of the NUM_QP 96 derivative
# -----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Ceiling, twice the planned size of about 96,000 placed cells
cells = 192000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# -----------------------------------------------------------------------------
# Macro power for IR at full rate
# -----------------------------------------------------------------------------

[power.macro_mw]
fakeram_256x64    = 3.0
fakeram_256x128   = 5.0
fakeram7_64x256   = 5.0
fakeregfile_64x64 = 2.0
fakeram7_256x32   = 2.0

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.943396
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "pcie_clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# -----------------------------------------------------------------------------
# Port budgets by interface
# -----------------------------------------------------------------------------

[[timing.port]]
name      = ["ingress_*"]
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = ["read_desc_*"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = ["ack_*"]
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name      = ["egress_*"]
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name      = ["completion_*"]
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# -----------------------------------------------------------------------------
# Throughput and latency from the sustained workload
# -----------------------------------------------------------------------------

[[goal]]
figure = "bench_ingress_beats_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_egress_beats_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_releases_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_retirements_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_close_to_egress_cycles"
max    = 20

# Short stores spread over every queue pair
[[goal]]
figure = "bench_spread_ingress_beats_per_cycle"
min    = 1.0

# -----------------------------------------------------------------------------
# Outline after the first full pass, 2:1 at 54% starting utilization
# -----------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 56000
