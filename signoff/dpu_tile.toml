include = ["signoff/dpu_tile.limits.toml", "signoff/dpu_tile.common.toml"]
design = "designs/dpu_tile.json"

[files]
synth = "build/dpu_tile/synth/dpu_tile.v"
def = "build/dpu_tile/pnr/final.def"
gds = "build/dpu_tile/views/dpu_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/dpu_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpu_tile.shift.sdc"]

# Every tile port runs flop to flop with one register at each end, so the
# period is shared with the top's side of each path: 60% of it for the top's
# clock-to-output and wire on inputs, 50% for the tile's own outputs. The
# earliest inputs follow from the top: the scan inputs come from the top's scan
# ports through their buffers and every other input from a register of the
# top, whose arrivals at FF less 10 ps give the minimum input delays in both
# modes (specification, "Power and area recovery"). Flat hold at FF proves them.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.005, 0.706]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.005, 5.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.022, 0.706]
output_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.022, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[frozen]
start = "reference/release-1.0/dpu_tile.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "base revision 2 keeps release 1.0's ports, pin shapes and order, die and core, as the committed reference of release 1.0 gives them"
