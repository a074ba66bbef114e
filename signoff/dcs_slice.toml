# ----------------------------------------------------------------------
# dcs_slice.toml
# Sign-off configuration of the slice partition
# ----------------------------------------------------------------------

include = "signoff/dcs_slice.limits.toml"
design  = "designs/dcs_slice.json"

[vars]
variant = "base"

[files]
synth = "build/dcs_slice/results/asap7/dcs_slice/$variant/1_synth.v"
odb   = "build/dcs_slice/results/asap7/dcs_slice/$variant/6_final.odb"
gds   = "build/dcs_slice/results/asap7/dcs_slice/$variant/6_final.gds"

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
# Port budgets of the slice, derived from the top's
# ----------------------------------------------------------------------

[[timing.port]]
name      = "*"
input_ns  = [0, 0]
output_ns = [0, 0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "hbm_*"
modes     = ["func", "mbist"]
input_ns  = [0, 0.640]
output_ns = [0, 0.640]
load_ff   = 11

[[timing.port]]
name      = "hbm_*"
modes     = ["shift", "capture"]
input_ns  = [0, 6.530]
output_ns = [0, 6.530]
load_ff   = 11

[[timing.port]]
name      = "l2_*"
modes     = ["func", "mbist"]
input_ns  = [0, 0.485]
output_ns = [0, 0.485]
load_ff   = 12

[[timing.port]]
name      = "l2_*"
modes     = ["shift", "capture"]
input_ns  = [0, 4.560]
output_ns = [0, 4.560]
load_ff   = 12

[[timing.port]]
name      = ["codec_rsp_*"]
modes     = ["func", "mbist"]
input_ns  = [0, 0.236]

[[timing.port]]
name      = ["codec_rsp_*"]
modes     = ["shift", "capture"]
input_ns  = [0, 2.500]

[[timing.port]]
name      = ["codec_req_ready"]
modes     = ["func", "mbist"]
input_ns  = [0, 0.377]

[[timing.port]]
name      = ["codec_req_ready"]
modes     = ["shift", "capture"]
input_ns  = [0, 4.000]

[[timing.port]]
name      = ["codec_req_valid", "codec_req_kind*", "codec_req_credit", "codec_req_data*"]
modes     = ["func", "mbist"]
output_ns = [0, 0.283]

[[timing.port]]
name      = ["codec_req_valid", "codec_req_kind*", "codec_req_credit", "codec_req_data*"]
modes     = ["shift", "capture"]
output_ns = [0, 3.000]

[[timing.port]]
name      = ["cfg_map_clear", "mbist_run", "mbist_select*", "slice_id*"]
modes     = ["func", "mbist"]
input_ns  = [0, 0.472]

[[timing.port]]
name      = ["cfg_map_clear", "mbist_run", "mbist_select*", "slice_id*"]
modes     = ["shift", "capture"]
input_ns  = [0, 5.000]

[[timing.port]]
name      = ["map_sets*", "map_refused*", "mbist_done", "mbist_fail*", "mbist_active"]
modes     = ["func", "mbist"]
output_ns = [0, 0.472]

[[timing.port]]
name      = ["map_sets*", "map_refused*", "mbist_done", "mbist_fail*", "mbist_active"]
modes     = ["shift", "capture"]
output_ns = [0, 5.000]

[[timing.port]]
name      = ["scan_en"]
modes     = ["func", "mbist"]
input_ns  = [0, 0.472]

[[timing.port]]
name      = ["scan_en"]
modes     = ["shift", "capture"]
input_ns  = [0, 5.000]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func", "mbist"]
input_ns  = [0, 0.377]
output_ns = [0, 0.377]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift", "capture"]
input_ns  = [0, 4.000]
output_ns = [0, 4.000]

# ----------------------------------------------------------------------
# Crossings and inserted test logic
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "mbist"]
reason = "core reset, sampled on assertion and release by the slice's own two-flip-flop synchronizer"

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

# ----------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["slice_id[0]", "slice_id[1]", "slice_id[2]"]
reason = "the slice number is tied at the top for each instance, and no logic of the frozen RTL depends on it"

[[allow]]
what   = "unread_input"
names  = ["codec_rsp_kind[0]", "codec_rsp_kind[1]"]
reason = "the fallback engine has one codec request outstanding at a time, so it knows the kind of each response and reads none of this field"
