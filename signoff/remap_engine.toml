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

[[allow]]
what = "constant_output"
names = ["m0_cmd[31]", "m1_cmd[31]", "m2_cmd[31]", "m3_cmd[31]"]
reason = "the high bit of the media operation field is 0 for both operations (00 read, 01 write)"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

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
