include = ["signoff/dpu_cluster.limits.toml", "signoff/dpu_cluster.bumps.toml", "signoff/dpu_cluster.common.toml"]
design = "design.json"

[files]
synth = "build/dpu_cluster/synth/dpu_cluster.v"
def = "build/dpu_cluster/pnr/final.def"
gds = "build/dpu_cluster/views/dpu_cluster.gds"

[[mode]]
name = "func"
sdc = ["constraints/dpu_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpu_cluster.shift.sdc"]

# In the functional mode each scan chain's ends are timed like the ports of
# its clock domain: chain 0 like the register port, the others like the links.
[[timing.port]]
name = ["scan_in[0]", "scan_out[0]"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.470]

[[macro]]
name = "dpu_tile"
lef = "build/dpu_tile/views/dpu_tile.lef"
lib = { slow = "build/dpu_tile/views/dpu_tile.lib", typical = "build/dpu_tile/views/dpu_tile_tt.lib", fast = "build/dpu_tile/views/dpu_tile_ff.lib" }
gds = "build/dpu_tile/views/dpu_tile.gds"

[frozen]
start = "reference/release-1.0/dpu_cluster.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "base revision 2 keeps release 1.0's ports, pin shapes and order, die and core, as the committed reference of release 1.0 gives them"
