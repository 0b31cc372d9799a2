module metal_rev #(
  parameter logic [7:0] VALUE = 8'd0
) (
  output logic [7:0] rev
);

  // Every bit has both a high and a low tie cell, so that a metal-only change
  // can move a bit's wire from one to the other. Both cells are kept, the
  // unused one too, and their outputs are not folded into the readers.
  (* dont_touch = "true" *) logic [7:0] high;
  (* dont_touch = "true" *) logic [7:0] low;

  for (genvar i = 0; i < 8; i++) begin : g_bit
    (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_L u_tie_hi (.H(high[i]));
    (* dont_touch = "true" *) TIELOx1_ASAP7_75t_L u_tie_lo (.L(low[i]));

    assign rev[i] = VALUE[i] ? high[i] : low[i];
  end

endmodule
