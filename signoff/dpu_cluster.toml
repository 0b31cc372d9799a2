include = "signoff/dpu_cluster.limits.toml"
design = "design.json"

[files]
synth = "build/dpu_cluster/synth/dpu_cluster.v"
def = "build/dpu_cluster/place/dpu_cluster.def"

[[mode]]
name = "func"
sdc = ["constraints/dpu_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpu_cluster.shift.sdc"]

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
