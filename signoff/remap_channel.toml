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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
