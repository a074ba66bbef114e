# ----------------------------------------------------------------------
# dcs.limits.toml
# Block top limits from the specification
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 28000

# Static drop: 3% at 1.25 times peak is 2.4% at the workload's power,
# of which the top takes 2.0% and each slice 0.4%
[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func", "mbist"]
period_ns      = 0.943
uncertainty_ns = [0.008, 0.028]

# Scan shift and capture on the core clock pin
[[timing.clock]]
name           = "clk"
modes          = ["shift", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# TAP clock, asynchronous to clk
[[timing.clock]]
name           = "tck"
modes          = ["func", "mbist", "shift", "capture"]
period_ns      = 20.0
uncertainty_ns = [0.008, 0.028]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# HBM controller, whose last flops sit at the PHY across the die
[[timing.port]]
name       = "hbm*"
modes      = ["func", "mbist", "shift", "capture"]
input_pct  = [0, 65]
output_pct = [0, 65]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 10

[[timing.port]]
name       = "l2*"
modes      = ["func", "mbist", "shift", "capture"]
input_pct  = [0, 45]
output_pct = [0, 45]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 5

# TAP, against tck
[[timing.port]]
name       = ["tap_tms", "tap_tdi", "tap_tdo", "tap_trst_n"]
modes      = ["func", "mbist", "shift", "capture"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 5

# Scan, against the 100 MHz clock
[[timing.port]]
name       = "scan_*"
modes      = ["shift", "capture"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 5

# ----------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------

# Sustained read rate of the slowest slice, beats per 1000 cycles
[[goal]]
figure = "bench_read_beats_per_kcycle"
min    = 900

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# Eight slice outlines at 53% starting utilization, channels of at most
# 10 um and the top strip, at RTL freeze (1605.312 x 213.980 um)
[[goal]]
figure = "die_area_um2"
max    = 343600
