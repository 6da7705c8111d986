# Remap engine sign-off, top level
include = "signoff/remap_engine.limits.toml"
design = "design.json"

[files]
synth = "build/remap_engine/synth.v"
odb = "build/remap_engine/final.odb"
gds = "build/remap_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/remap_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/remap_engine.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "remap_channel"
lef = "build/remap_channel/remap_channel.lef"
gds = "build/remap_channel/final.gds"
lib = { slow = "build/remap_channel/remap_channel_WC.lib", typical = "build/remap_channel/remap_channel_TC.lib", fast = "build/remap_channel/remap_channel_BC.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Media outputs through the top
# The partition's view carries no clock on its media pins, so the top sees them as asynchronous.
# Each passes a port buffer only, bounded by the top's SDC, and the partition's own sign-off times
# it against its forwarded clocks.
[[crossing]]
scheme = "other"
from = ["u_channel*.media_wdata_valid", "u_channel*.media_wdata", "u_channel*.media_dfi_clk",
  "u_channel*.media_cmd_valid", "u_channel*.media_cmd", "u_channel*.media_ca_clk"]
to = ["m*_wdata_valid", "m*_wdata", "m*_dfi_clk", "m*_cmd_valid", "m*_cmd", "m*_ca_clk"]
reason = "partition media outputs through the top's port buffers, timed at the partition"

# Forwarded clocks in shift carry scan_clk, with its limits
[[timing.clock]]
name = ["clk_dfi_*", "clk_ca_*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Test clock in func: the test clock mux holds it off, and it gets half the period like the other test ports
[[timing.port]]
name = "scan_clk"
modes = ["func"]
input_pct = [0, 50]

# Forwarded clocks against each other in shift: 200 ps of skew, and half the period less the uncertainty
[[timing.port]]
name = ["m*_dfi_clk", "m*_ca_clk"]
modes = ["shift"]
output_ns = [0.200, 4.500]

# Every port in shift: half the scan_clk period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
