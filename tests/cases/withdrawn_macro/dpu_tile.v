module dpu_tile (clk, raddr, rdata);
  input clk;
  input [5:0] raddr;
  output [63:0] rdata;

  fakeregfile_128x64 \u_acc_store.g_bank[0].u_mem  (.rclk(clk), .ren_in(1'b1), .raddr_in({1'b0, raddr}), .rdata_out(rdata));
  fakeregfile_64x64 \u_acc_store.g_bank[1].u_mem  (.rclk(clk), .ren_in(1'b1), .raddr_in(raddr));
endmodule
