include = ["signoff/dpu_cluster.limits.toml", "signoff/dpu_cluster.bumps.toml", "signoff/dpu_cluster.common.toml"]
design = "designs/dpu_cluster-m1.json"

[files]
synth = "build/dpu_cluster-m1/synth/dpu_cluster.v"
def = "build/dpu_cluster-m1/pnr/final.def"
gds = "build/dpu_cluster-m1/views/dpu_cluster.gds"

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
start = "build/dpu_cluster/pnr/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "metal revision 1 changes only wires and vias of release 1.2's routed top, so every cell, fill cell, port and pin stays where the base placed it, and the base layers are reused"

# targets of the metal-only change: no cell added, removed, resized or moved,
# and no net rerouted beyond those that eco/m1/dpu_cluster.eco touches
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 29
