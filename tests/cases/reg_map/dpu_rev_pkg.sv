package dpu_rev_pkg;

  localparam logic [7:0] BASE_REV = 8'd2;
  localparam logic [7:0] METAL_REV = 8'd0;

endpackage
