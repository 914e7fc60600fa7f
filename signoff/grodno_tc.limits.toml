# ==============================================================================
# grodno_tc.limits.toml  Grodno-TC sign-off limits from the specification
# ==============================================================================
kind  = "block"
kit   = "asap7"
cells = 96000

[limits]
ir_drop_pct   = 2.0
clock_slew_ps = 50

[timing]
max_slew_ns = 0.075

# ------------------------------------------------------------------------------
# Clocks by mode
# ------------------------------------------------------------------------------
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "*"
modes          = ["scan_shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# ------------------------------------------------------------------------------
# Port budgets, functional mode
# ------------------------------------------------------------------------------
[[timing.port]]
name     = "in_*"
modes    = ["func"]
input_ns = [0.0, 0.376]

[[timing.port]]
name      = "out_*"
modes     = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name     = "tod_*"
modes    = ["func"]
input_ns = [0.0, 0.330]

[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

# ------------------------------------------------------------------------------
# Power, routing
# ------------------------------------------------------------------------------
[power]
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeram7_128x64    = 2.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------------------
# Throughput and fixed latency, from the bench
# ------------------------------------------------------------------------------
[[goal]]
figure = "bench_throughput_gbps"
min    = 272.0

[[goal]]
figure = "bench_max_latency_cycles"
max    = 12

[[goal]]
figure = "latency_spread_cycles"
value  = "bench_max_latency_cycles - bench_min_latency_cycles"
max    = 0

# ------------------------------------------------------------------------------
# Outline at RTL freeze: 199.26 x 99.63 um, notched, 46% starting utilization
# ------------------------------------------------------------------------------
[[goal]]
figure = "die_area_um2"
max    = 19853
