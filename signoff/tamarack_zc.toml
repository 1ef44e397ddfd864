include = "signoff/tamarack_zc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/tamarack_zc.v"
def = "build/flow/final/tamarack_zc.def"
gds = "build/flow/final/tamarack_zc.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan, with the clock gates' test enables moved to scan_en, and stitched by location after global placement into 16 chains whose ends replace the RTL's ties on scan_out"
