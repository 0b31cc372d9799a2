# 1 GHz grade of the top, read after flow/dpu_cluster.tcl

# post-route repair. at 1 GHz the session with both corners loaded read the
# link inputs' hold 6.5 ps better than sign-off's session of the fast corner
# alone (+10.0 against +3.5 ps into u_op_rx), so the margin covers that
set eco_hold_margin 16

# grid. each tile draws its current through its M6 pins along its centre line,
# and at a 10.8 um pitch the nearest M7 strap of a rail lay up to 3.5 um away,
# which gave most of the top's drop at the 1 GHz macro power. a VDD and VSS pair
# at a ninth of the tile pitch (95.472 um) now sits on every tile's centre line
set m7_strap_pitch 10.608
set m7_strap_spacing 0.4
set m7_strap_offset 4.616
