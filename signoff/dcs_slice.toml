# ----------------------------------------------------------------------
# dcs_slice.toml
# Sign-off configuration of the slice partition
# ----------------------------------------------------------------------

include = "signoff/dcs_slice.limits.toml"
design  = "designs/dcs_slice.json"

[files]
synth = "build/dcs_slice/results/asap7/dcs_slice/base/1_synth.v"
odb   = "build/dcs_slice/results/asap7/dcs_slice/base/6_final.odb"
gds   = "build/dcs_slice/results/asap7/dcs_slice/base/6_final.gds"

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dcs_slice_func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/dcs_slice_mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dcs_slice_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/dcs_slice_capture.sdc"]

# ----------------------------------------------------------------------
# Port budgets, derived from the top's
# ----------------------------------------------------------------------

[[timing.port]]
name      = "hbm*"
input_ns  = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 11

[[timing.port]]
name      = "l2*"
input_ns  = [0.0, 0.485]
output_ns = [0.0, 0.485]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 12

[[timing.port]]
name      = "codec_req_ready"
input_ns  = [0.0, 0.377]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "codec_*"
input_ns  = [0.0, 0.236]
output_ns = [0.0, 0.283]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = ["cfg_map_clear", "mbist_*", "slice_id*", "map_*"]
input_ns  = [0.0, 0.472]
output_ns = [0.0, 0.472]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name       = "scan_*"
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 5

# Clock and reset pins take the same driver as every other input.
[[timing.port]]
name   = ["clk", "rst_n"]
driver = "BUFx4_ASAP7_75t_L"

# ----------------------------------------------------------------------
# Crossings and inserted test logic
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "mbist"]
reason = "core reset, asserted asynchronously and released through the slice's own synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift", "capture"]
reason = "scan mode bypasses the reset synchronizer, so the tester's rst_n reaches the flip-flops directly"

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after floorplan and the chains are stitched after placement"
