include = "signoff/dpu_tile.limits.toml"
design = "designs/dpu_tile.json"

[files]
synth = "build/dpu_tile/synth/dpu_tile.v"
def = "build/dpu_tile/place/dpu_tile.def"

[[mode]]
name = "func"
sdc = ["constraints/dpu_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpu_tile.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
