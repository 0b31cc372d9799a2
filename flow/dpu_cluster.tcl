# floorplan
set tile_master dpu_tile
set aspect 1.6
set max_channel 10.0
set side_margin 6.9
set north_margin 2.16
set die_margin 2.16
set tile_halo 2.16
set macro_halo 2.0
set macro_gap 10.0
set tap_distance 25.0

# buffer macros on the south edge, each group beside its own link pins with the
# pins of every macro facing them
set buffer_macro fakeram_256x64
set buffer_groups {
  u_act_buf west
  u_res_buf east
}

# pins, west to east along the south edge and south to north along the west edge
set south_pin_order {
  op_data op_kind op_valid op_ready
  clk rst_n
  res_data res_valid res_ready
}
set south_pin_layers {M3 M5}
set south_pin_tracks {4 3}
set west_pin_order {
  cfg_clk cfg_rst_n cfg_req cfg_we cfg_addr cfg_wdata cfg_ack cfg_rdata
  scan_en test_mode scan_in scan_out
}
set west_pin_layers {M4 M6}
set west_pin_tracks {4 3}

# scan swap; the reset synchronizers stay out of the chains, so that no chain
# ends on a synchronizer's first register
set scan_exempt {u_rst_*}

# grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 5.4
set m6_strap_width 0.288
set m6_strap_pitch 5.4
set m7_strap_width 0.544
set m7_strap_pitch 10.8
set m7_strap_offset 1.0

# at 4.8 um three straps of each rail lie wholly under every 16 um bump pad,
# wherever the pad falls; wide M8 and M9 need 1 um between the rails
set m8_strap_width 1.2
set m8_strap_pitch 4.8
set m9_strap_width 1.2
set m9_strap_pitch 4.8

# placement
set place_density 0.55
set signal_layers M2-M7
set scan_chains {cfg_clk {0} clk {1}}
set scan_band 10.8

# spare cells, about 1.4% of the logic cells. a group holds what a status bit,
# a read-mux bit, a compare or a counter bit needs; the kit has no MUX2
set spare_groups 18
set spare_cells {
  dff DFFHQNx1_ASAP7_75t_L 2
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2 NOR2x1_ASAP7_75t_L 2
  aoi22 AOI22x1_ASAP7_75t_L 1
  xor2 XOR2x1_ASAP7_75t_L 1
  inv INVx1_ASAP7_75t_L 2
  buf BUFx2_ASAP7_75t_L 1
}
set spare_tie TIELOx1_ASAP7_75t_L
# richer groups beside the register port's read multiplexer (the cells that
# drive read_hold) and beside read_hold, where release 1.3's change found no
# single group large enough
set spare_anchors {
  drivers u_reg_port.read_hold*
  cells u_reg_port.read_hold*
}
set spare_anchor_cells {
  dff DFFHQNx1_ASAP7_75t_L 2
  nand2 NAND2x1_ASAP7_75t_L 4
  nor2 NOR2x1_ASAP7_75t_L 4
  aoi22 AOI22x1_ASAP7_75t_L 2
  ao22 AO22x1_ASAP7_75t_L 2
  xor2 XOR2x1_ASAP7_75t_L 1
  inv INVx1_ASAP7_75t_L 2
  buf BUFx2_ASAP7_75t_L 1
}
set spare_sample 4000
set spare_rounds 30
set spare_clock_vote 25

# clock tree
set clock_layers M4-M7
set clock_wire_layer M5
set clock_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 25
# constant loads within this many um of each other share a tie cell
set tie_reach 5.0
set tie_fanout 16
set early_clock_ports {op_valid op_kind op_data[*] res_ready}

# The latest capture register is clocked this far ahead of the mean arrival at
# the fast corner (ps). With 30 ps the link inputs held with 13.4 ps to spare
# after the tree, 9 ps over the repair's margin, so 25 ps leaves about 4 ps.
set early_clock_lead 25

# Each memory is clocked this far ahead of the earliest capture register. At
# 15 ps the register's clock-to-output and the write-data select still left 35
# to 120 write-data bits inside the repair's margin of the memory's 50 ps hold.
# At 30 ps none were left, and setup into the memories kept 99 ps at the slow
# corner at 1 GHz.
set early_memory_lead 30

# Sign-off holds the registers on port paths within 5% of the period of the mean
# arrival at every corner, which binds at the slow one. After the tree the
# estimate put the earliest capture register 2.3 ps nearer the mean than the
# routed extraction did on a trial (66.8 against 69.1 ps), and 8.9 ps in the
# first release build at 850 MHz (290.4 against 281.5 ps, with the mean within
# 0.4 ps), where sign-off read 61.6 ps against 58.8. The branch keeps 14 ps
# inside the bound: that error and 4 ps more, rounded up. Where the bound and
# the lead cannot both be met, the bound is kept and the link inputs take hold
# buffers.
set early_skew_share 0.05
set early_skew_margin 14

# capture registers whose leaves lie this close (um) share one early branch
set early_share_distance 50

# the constraints' 8 ps of hold uncertainty is all that sign-off asks for. from
# the tree's placement estimate to the routed extraction, the hold slack of
# register paths moved by -3.6 ps at the 5th percentile and -0.1 ps on average,
# so 4 ps leaves few endpoints for the post-route repair
set hold_margin 4

# routing
# hold is repaired after the tree and on the routed database. a repair on
# global-route estimates in between added 535 buffers, 163 of them on the link
# inputs, that extracted timing did not need
set route_hold_repair 0
set route_bottom M2
set route_top M7
set route_threads 8
set filler_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# post-route repair
set eco_setup_margin 5
# the post-route repair reads hold on sign-off's extraction, and its last
# reading at the fast corner came within 0.3 ps of sign-off's in both grades.
# flat timing read the top's paths up to 1.4 ps worse than the top alone at
# base revision 2, so 4 ps leaves both in hand
set eco_hold_margin 4
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_hold_step 8
set eco_rounds 3
set eco_slew_margin 10
# ports that the constraints hold by case analysis
set case_ports {scan_en test_mode}
