# floorplan
set utilization 0.53
set max_aspect 2.0
# cell area that scan, the clock tree and repair add by the routed database,
# as a share of the synthesized cells and scan registers
set layout_growth 0.12
set column_gap 1.08
# a macro's obstruction covers M4 whole, and wide metal wants 72 nm of space,
# so macros in one column do not abut
set macro_gap 0.096
set die_margin 2.16
set tap_distance 25.0
set macro_halo 2.0

# macros, by master, from south to north in each column; accumulators beyond
# the column's share stand at the north end of the spine
set weight_macro fakeram_256x64
set accumulator_macro fakeregfile_64x64
set column_accumulators 2
# free width in front of a macro's pin edge, twice that where two pin edges
# face each other
set pin_channel 10.0
set spine_channel 20.0

# pins, west to east along the south edge; the top drives the tile in this order
set pin_order {
  bc_data bc_valid bc_first bc_last bc_pass_first wt_we bc_chunk bc_row
  clk rst_n
  dr_req dr_row wb_done dr_valid dr_data
  scan_en test_mode scan_in scan_out
}
set pin_layers {M3 M5}
set pin_tracks {4 3}

# grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 5.4
set m6_strap_width 0.288
set m6_strap_pitch 5.4
set macro_strap_pitch 1.8

# placement
set place_density 0.62
set signal_layers M2-M6
set scan_chains {clk {0 1}}
set scan_band 10.8

# spare cells, about 1.4% of the logic cells. a group holds what a status bit,
# a read-mux bit, a compare or a counter bit needs; the kit has no MUX2
set spare_groups 20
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
set spare_sample 4000
set spare_rounds 30
set spare_clock_vote 25

# clock tree
set clock_layers M4-M6
set clock_wire_layer M5
set clock_buffer BUFx12_ASAP7_75t_L
# the tree's own buffers may be smaller where their loads allow; an all-BUFx12
# tree drew 1.39 mW of the tile's 8.33 mW at 850 MHz, the mixed one 1.25 mW
set clock_buffers {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 25
# constant loads within this many um of each other share a tie cell
set tie_reach 5.0
set tie_fanout 16
# Macro clock gates hang on buffers fed from this level of the tree, 0 being
# the clock port's net and 1 the net that the root buffer drives. At level 1
# the shared buffer's wire reached the accumulator memories 24 ps after their
# writing registers at FF, and hold took 1,309 buffers at their inputs. At 2
# both memories clock 6 to 20 ps before the registers that write them.
set macro_clock_level 2
# clock cells stand no farther than this many um outside the outermost M5
# straps of their row (flow/clock_rails.tcl)
set clock_rail_reach 0.5
# Hold is repaired to 5 ps beyond the 8 ps uncertainty, here and after
# routing. Base revision 2 repaired to 10 ps and read +10.1 ps at sign-off and
# +10.2 ps inside every tile copy of the flat cluster, so the tile's margin
# reaches both intact. 5 ps is kept for the few ps between the flow's session
# of two corners and sign-off's of one.
set hold_margin 5

# routing
# The clock tree stage pads hold a few ps beyond the margin. Padding again on
# the global routes took 500 buffers at 1 GHz and 352 at 850 MHz for the 5 and
# 2 ends that missed it, so the route stage mends only the misses, and the
# post-route stage holds the margin on extracted wires.
set route_hold_repair missed
set route_bottom M2
set route_top M6
set route_threads 8
set filler_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# post-route repair. a session with both corners loaded reads hold a few ps
# better than sign-off's session of one corner
set eco_setup_margin 5
set eco_hold_margin 5
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_hold_step 8
set eco_rounds 3
set eco_slew_margin 10
# ports that the constraints hold by case analysis
set case_ports {scan_en test_mode}
