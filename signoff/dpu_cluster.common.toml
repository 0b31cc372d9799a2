# what every grade of the cluster shares

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]
lib = "build/macros/power/fakeram_256x64.lib"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]
lib = "build/macros/power/fakeregfile_64x64.lib"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register of the register port has a bit above 7, so the upper write-data bits are never read"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core.stage1"]
reason = "the core reset is asserted and released through the two registers of u_rst_core in clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_rst_cfg.stage1", "u_rst_cfg_core.stage1"]
reason = "the register-port reset is asserted and released through u_rst_cfg in cfg_clk and through u_rst_cfg_core in clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_cfg.stage2"]
to = ["u_rst_cfg_core.stage1"]
reason = "the copy of the register-port reset in clk is released through the two registers of u_rst_cfg_core only after the cfg_clk side has left reset, so a request still held there is never taken"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_held", "u_reg_port.ack_flag"]
to = ["u_reg_port.u_sync_req.stage1", "u_reg_port.u_sync_ack.stage1"]
reason = "the request crosses into clk and the acknowledge into cfg_clk through sync_2ff"

# held request fields and read data
[[crossing]]
scheme = "qualified"
from = ["u_reg_port.addr_held", "u_reg_port.wdata_held", "u_reg_port.we_held"]
reason = "address, write data and direction are registered in cfg_clk before the request and held until it is acknowledged, and clk reads them only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_hold"]
to = ["u_reg_port.cfg_rdata"]
reason = "the read data is loaded in clk with the acknowledge flag and held until the request falls, and cfg_clk takes it when the synchronized acknowledge rises"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# resets of the least length, in a bench of their own since the main bench has
# its full count of runs
[[extra_bench]]
top = "short_reset_tb"
files = ["tests/reset/short_reset_tb.sv"]
plusargs = ["+test=core_drain", "+test=cfg_request", "+test=core_pass"]
