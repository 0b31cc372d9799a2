# 1 GHz grade of the top, read after flow/dpu_cluster.tcl

# post-route repair. at 1 GHz the session with both corners loaded read the
# link inputs' hold 6.5 ps better than sign-off's session of the fast corner
# alone (+10.0 against +3.5 ps into u_op_rx), so the margin covers that
set eco_hold_margin 16
