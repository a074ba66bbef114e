# ----------------------------------------------------------------------
# dcs_slice.limits.toml
# Slice partition limits from the specification
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 50000

# Static drop: 3% at 1.25 times peak is 2.4% at the workload's power,
# of which the slice takes 0.4% and the top 2.0%
[limits]
ir_drop_pct = 0.4

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# SRAM power estimates
[power]
macro_mw.fakeram7_64x256   = 4.0
macro_mw.fakeram7_256x32   = 1.0
macro_mw.fakeregfile_64x64 = 1.5

# ----------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func", "mbist"]
period_ns      = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "clk"
modes          = ["shift", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# The slice outline that 53% starting utilization gives at RTL freeze
# (195.264 x 167.940 um); one outline serves all eight instances
[[goal]]
figure = "die_area_um2"
max    = 32800
