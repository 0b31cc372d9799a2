# Release 1.3 at 1 GHz: START_LOST at STATUS[3] from spare groups 14 and 7,
# beside the read multiplexer, one gate of group 17, and metal revision 1.
#
# Base nets read, as functions of the registers (QN outputs invert):
#   _03487_   ~addr_held[0]               _03488_   ~addr_held[1]
#   _06800_   ~addr_held[2] & ~addr_held[3]
#   net227    ~state[0]                   net228    ~state[1]       (IDLE is 0)
#   _06906_   write                       net2371   wdata_held[0]
#   _06916_   wdata_held[3]               _06807_   address is not STATUS (4)
#   net1409   core reset asserted
#   _06847_   read value bit 3 ahead of the read_hold[3] enable; it is 0 at STATUS,
#             so the new bit joins it through an XOR
#
# The read term takes a NOR of group 17. The output of spare_g07_nor2_1 has no
# access point among the held wires, and a NAND of group 7 left spacing faults.

# metal revision 1, as in the rehearsal: the high cell takes bit 0's wire
release u_reg_port.u_metal_rev.g_bit[0].u_tie_lo/L
release u_reg_port.u_metal_rev.g_bit[0].u_tie_hi/H
connect u_reg_port.u_metal_rev.g_bit[0].u_tie_hi/H @u_reg_port.u_metal_rev.g_bit[0].u_tie_lo/L
connect u_reg_port.u_metal_rev.g_bit[0].u_tie_lo/L @u_reg_port.u_metal_rev.g_bit[0].u_tie_hi/H

# set: a START (write, address 0, data bit 0) while busy
release spare_g14_nand2_0/A
release spare_g14_nand2_0/B
connect spare_g14_nand2_0/A _03487_
connect spare_g14_nand2_0/B _03488_
connect spare_g14_nand2_0/Y m1_addr01_any
release spare_g14_aoi22_0/A1
release spare_g14_aoi22_0/A2
release spare_g14_aoi22_0/B1
release spare_g14_aoi22_0/B2
connect spare_g14_aoi22_0/A1 net227
connect spare_g14_aoi22_0/A2 net228
connect spare_g14_aoi22_0/B1 m1_addr01_any
connect spare_g14_aoi22_0/B2 m1_addr01_any
connect spare_g14_aoi22_0/Y m1_set_busy
release spare_g14_nand2_1/A
release spare_g14_nand2_1/B
connect spare_g14_nand2_1/A _06906_
connect spare_g14_nand2_1/B net2371
connect spare_g14_nand2_1/Y m1_write_data0_n
release spare_g14_inv_0/A
connect spare_g14_inv_0/A _06800_
connect spare_g14_inv_0/Y m1_addr23_any
release spare_g14_nor2_0/A
release spare_g14_nor2_0/B
connect spare_g14_nor2_0/A m1_write_data0_n
connect spare_g14_nor2_0/B m1_addr23_any
connect spare_g14_nor2_0/Y m1_set_write

# clear: a write to STATUS with data bit 3
release spare_g07_inv_1/A
connect spare_g07_inv_1/A _06916_
connect spare_g07_inv_1/Y m1_data3_n
release spare_g14_nor2_1/A
release spare_g14_nor2_1/B
connect spare_g14_nor2_1/A _06807_
connect spare_g14_nor2_1/B m1_data3_n
connect spare_g14_nor2_1/Y m1_status_data3
release spare_g07_nand2_0/A
release spare_g07_nand2_0/B
connect spare_g07_nand2_0/A _06906_
connect spare_g07_nand2_0/B m1_status_data3
connect spare_g07_nand2_0/Y m1_clear_n

# next state: the core reset clears, a set wins over a clear
release spare_g07_aoi22_0/A1
release spare_g07_aoi22_0/A2
release spare_g07_aoi22_0/B1
release spare_g07_aoi22_0/B2
connect spare_g07_aoi22_0/A1 m1_set_busy
connect spare_g07_aoi22_0/A2 m1_set_write
connect spare_g07_aoi22_0/B1 m1_start_lost
connect spare_g07_aoi22_0/B2 m1_clear_n
connect spare_g07_aoi22_0/Y m1_next_n
release spare_g07_nor2_0/A
release spare_g07_nor2_0/B
connect spare_g07_nor2_0/A net1409
connect spare_g07_nor2_0/B m1_next_n
connect spare_g07_nor2_0/Y m1_start_lost_next

# the bit, on a spare flip-flop that the clk tree already reaches
release spare_g14_dff_0/D
connect spare_g14_dff_0/D m1_start_lost_next
connect spare_g14_dff_0/QN m1_start_lost_n
release spare_g07_inv_0/A
connect spare_g07_inv_0/A m1_start_lost_n
connect spare_g07_inv_0/Y m1_start_lost

# read: STATUS[3] into read_hold[3]
release spare_g17_nor2_0/A
release spare_g17_nor2_0/B
connect spare_g17_nor2_0/A _06807_
connect spare_g17_nor2_0/B m1_start_lost_n
connect spare_g17_nor2_0/Y m1_status_lost
release spare_g14_xor2_0/A
release spare_g14_xor2_0/B
connect spare_g14_xor2_0/A _06847_
connect spare_g14_xor2_0/B m1_status_lost
release _13816_/A2
connect spare_g14_xor2_0/Y m1_read_data3
connect _13816_/A2 m1_read_data3
