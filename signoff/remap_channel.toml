# Channel partition sign-off
include = "signoff/remap_channel.limits.toml"
design = "designs/remap_channel.json"

[files]
synth = "build/remap_channel/synth.v"
odb = "build/remap_channel/final.odb"
gds = "build/remap_channel/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/remap_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/remap_channel.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to another"

[[allow]]
what = "constant_output"
names = ["media_cmd[31]"]
reason = "the high bit of the media operation field is 0 for both operations (00 read, 01 write)"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Forwarded clocks in shift carry scan_clk, with its limits
[[timing.clock]]
name = ["clk_dfi_out", "clk_ca_out"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# North ports, registered on both sides: the engine keeps 65% of the period outside
[[timing.port]]
name = ["req_*", "wr_*", "rd_*", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.540]
output_ns = [0.0, 0.540]

# Media data on the forwarded clk_dfi
[[timing.port]]
name = ["media_wdata*", "media_rdata*"]
modes = ["func"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]
against = "pin"

# Media command on the forwarded clk_ca
[[timing.port]]
name = "media_cmd*"
modes = ["func"]
output_ns = [0.0, 1.330]
against = "pin"

# Forwarded clocks against each other, their shared edges within 100 ps
[[timing.port]]
name = ["media_dfi_clk", "media_ca_clk"]
modes = ["func"]
output_ns = [0.100, 1.5667]
against = "pin"

# Media outputs in shift: half the scan_clk period from the forwarded clock pins
[[timing.port]]
name = ["media_wdata*", "media_cmd*"]
modes = ["shift"]
output_pct = [0, 50]
against = "pin"

# Forwarded clocks against each other in shift: 200 ps of skew, and half the period less the uncertainty
[[timing.port]]
name = ["media_dfi_clk", "media_ca_clk"]
modes = ["shift"]
output_ns = [0.200, 4.500]
against = "pin"

# Reset and test: half the period of their clock
[[timing.port]]
name = ["rst_n", "scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# Every port in shift: half the scan_clk period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# The engine's drive and load on every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
