# what every grade of the tile shares

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]
lib = "build/macros/power/fakeram_256x64.lib"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]
lib = "build/macros/power/fakeregfile_64x64.lib"

# The tile has no reset synchronizer for test_mode to bypass: the port stands
# in the RTL so that every level has the same test ports.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile takes its reset registered from the top, so test_mode has nothing to bypass inside it"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# resets of the least length, in a bench of their own since the main bench has
# its full count of runs
[[extra_bench]]
top = "short_reset_tb"
files = ["rtl/dpu_rev_pkg.sv", "rtl/sync_2ff.sv", "rtl/reset_sync.sv", "rtl/op_rx.sv", "rtl/act_buf.sv", "rtl/job_seq.sv",
  "rtl/bcast.sv", "rtl/drain_norm.sv", "rtl/res_buf.sv", "rtl/metal_rev.sv", "rtl/reg_port.sv", "rtl/dpu_cluster.sv",
  "tests/reset/short_reset_tb.sv"]
plusargs = ["+test=core_drain", "+test=cfg_request", "+test=core_pass"]
