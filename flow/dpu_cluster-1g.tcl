# 1 GHz grade of the top, read after flow/dpu_cluster.tcl

# grid. each tile draws its current through its M6 pins along its centre line,
# and at release 1.0's M7 pitch the nearest strap of a rail lay up to 3.5 um
# from it, which gave most of the top's drop at the 1 GHz macro power. a strap
# of each rail is added within a strap's width of every tile's centre line.
set m7_tile_straps 1
set m7_tile_strap_spacing 0.4

# With the capture registers 30 ps ahead the link inputs held with 20.9 ps to
# spare at this grade, against 13.4 ps at 850 MHz, so 22 ps leaves about 4 ps
set early_clock_lead 22

# The early branch keeps 4 ps inside the port skew bound of 50 ps at this
# grade, not 14 as at 850 MHz. With 14 ps the tree stage moved one branch of
# capture registers to a later tap, the route stage then read the link
# inputs' hold down to -26.2 ps at global route and padded 565 of them, and
# the layout took 1,335 hold buffers against the target of 800. With 4 ps the
# release build of this grade passed sign-off's port skew check, which every
# build runs.
set early_skew_margin 4
