# ----------------------------------------------------------------------
# dcs.toml
# Sign-off configuration of the block top
# ----------------------------------------------------------------------

include = ["signoff/dcs.limits.toml", "signoff/dcs_bumps.toml"]
design  = "designs/dcs.json"

[vars]
variant       = "base"
slice_variant = "base"

[files]
synth = "build/dcs/results/asap7/dcs/$variant/1_synth.v"
odb   = "build/dcs/results/asap7/dcs/$variant/6_final.odb"
gds   = "build/dcs/results/asap7/dcs/$variant/6_final.gds"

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

# The slice partition, from its own flow
[[macro]]
name = "dcs_slice"
lef  = "build/dcs_slice/results/asap7/dcs_slice/$slice_variant/dcs_slice.lef"
gds  = "build/dcs_slice/results/asap7/dcs_slice/$slice_variant/6_final.gds"
lib  = { slow = "build/dcs_slice/results/asap7/dcs_slice/$slice_variant/dcs_slice_slow.lib", fast = "build/dcs_slice/results/asap7/dcs_slice/$slice_variant/dcs_slice_fast.lib", typical = "build/dcs_slice/results/asap7/dcs_slice/$slice_variant/dcs_slice_typ.lib" }

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dcs_func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/dcs_mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dcs_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/dcs_capture.sdc"]

# ----------------------------------------------------------------------
# Ports beyond the locked budgets
# ----------------------------------------------------------------------

# Scan ports in the functional and MBIST modes, where scan_en holds the
# chains still, get the shift budget's share of the core period.
[[timing.port]]
name       = "scan_*"
modes      = ["func", "mbist"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 5

# Clock and reset pins take the same driver as every other input.
[[timing.port]]
name   = ["clk", "rst_n", "tap_tck"]
driver = "BUFx4_ASAP7_75t_L"

# ----------------------------------------------------------------------
# Crossings and inserted test logic
# ----------------------------------------------------------------------

# Listed ahead of the entry below, so that it takes the slice pins.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_slice_*.rst_n"]
modes  = ["func", "mbist"]
reason = "each slice is hardened and samples rst_n in its own two-flip-flop reset synchronizer (u_reset_sync), which the slice's own crossings check judges; the top sees only the slice's pin"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "mbist"]
reason = "core reset, sampled on assertion and release by the two-flip-flop synchronizers of the top and of each link stage"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift", "capture"]
reason = "scan mode bypasses the reset synchronizer, so the tester's rst_n reaches the flip-flops directly"

[[crossing]]
scheme = "other"
from   = ["tap_trst_n"]
reason = "IEEE 1149.1 TAP reset: asserted asynchronously, released against tap_tck like the other TAP inputs"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.control*"]
to     = ["u_mbist.u_start_sync*"]
reason = "MBIST start bit from the TCK domain"

[[crossing]]
scheme = "qualified"
from   = ["u_tap.control*"]
reason = "MBIST select and force bits are written together with the start bit and are stable once the synchronized start is high"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.done", "u_mbist.busy", "u_mbist.refused"]
reason = "MBIST status into the TCK domain"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist.fail*"]
reason = "fail flags are held while done is high and are captured only after done is synchronized"

[[allow]]
what   = "latch"
names  = ["scan_lockup_in_*", "scan_lockup_out_*"]
reason = "lockup latches at the scan crossings between the top's segments and the slices' chains, transparent while clk is low"

# The top's chain segments drive the slices' scan inputs after
# stitching, where synthesis left the ports on them. The slices read
# them only while their scan enable is high, and that is held at 0 here.
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0, "dcs_slice/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and lockup latches are added after synthesis, the chains are stitched after placement and reach the slices' scan inputs, which the slices read only in shift"
