# Release 1.3 at 850 MHz: START_LOST at STATUS[3] from spare groups 8 and 12,
# which stand between the read multiplexer and the sequencer, and metal
# revision 1.
#
# Base nets read, as functions of the registers (QN outputs invert):
#   net6306   ~addr_held[0]               net240    ~addr_held[1]
#   _06609_   ~addr_held[2] & ~addr_held[3]
#   net241    ~state[0]                   net242    ~state[1]       (IDLE is 0)
#   _06715_   write                       net6307   wdata_held[0]
#   net4838   wdata_held[3]               _06616_   address is not STATUS (4)
#   _04798_   core reset asserted
#   _06654_   read value bit 3 ahead of the read_hold[3] enable; it is 0 at STATUS,
#             so the new bit joins it through an XOR

# metal revision 1, as in the rehearsal: the high cell takes bit 0's wire
release u_reg_port.u_metal_rev.g_bit[0].u_tie_lo/L
release u_reg_port.u_metal_rev.g_bit[0].u_tie_hi/H
connect u_reg_port.u_metal_rev.g_bit[0].u_tie_hi/H @u_reg_port.u_metal_rev.g_bit[0].u_tie_lo/L
connect u_reg_port.u_metal_rev.g_bit[0].u_tie_lo/L @u_reg_port.u_metal_rev.g_bit[0].u_tie_hi/H

# set: a START (write, address 0, data bit 0) while busy
release spare_g08_nand2_0/A
release spare_g08_nand2_0/B
connect spare_g08_nand2_0/A net6306
connect spare_g08_nand2_0/B net240
connect spare_g08_nand2_0/Y m1_addr01_any
release spare_g08_aoi22_0/A1
release spare_g08_aoi22_0/A2
release spare_g08_aoi22_0/B1
release spare_g08_aoi22_0/B2
connect spare_g08_aoi22_0/A1 net241
connect spare_g08_aoi22_0/A2 net242
connect spare_g08_aoi22_0/B1 m1_addr01_any
connect spare_g08_aoi22_0/B2 m1_addr01_any
connect spare_g08_aoi22_0/Y m1_set_busy
release spare_g08_nand2_1/A
release spare_g08_nand2_1/B
connect spare_g08_nand2_1/A _06715_
connect spare_g08_nand2_1/B net6307
connect spare_g08_nand2_1/Y m1_write_data0_n
release spare_g08_inv_0/A
connect spare_g08_inv_0/A _06609_
connect spare_g08_inv_0/Y m1_addr23_any
release spare_g08_nor2_0/A
release spare_g08_nor2_0/B
connect spare_g08_nor2_0/A m1_write_data0_n
connect spare_g08_nor2_0/B m1_addr23_any
connect spare_g08_nor2_0/Y m1_set_write

# clear: a write to STATUS with data bit 3
release spare_g12_inv_1/A
connect spare_g12_inv_1/A net4838
connect spare_g12_inv_1/Y m1_data3_n
release spare_g08_nor2_1/A
release spare_g08_nor2_1/B
connect spare_g08_nor2_1/A _06616_
connect spare_g08_nor2_1/B m1_data3_n
connect spare_g08_nor2_1/Y m1_status_data3
release spare_g12_nand2_0/A
release spare_g12_nand2_0/B
connect spare_g12_nand2_0/A _06715_
connect spare_g12_nand2_0/B m1_status_data3
connect spare_g12_nand2_0/Y m1_clear_n

# next state: the core reset clears, a set wins over a clear
release spare_g12_aoi22_0/A1
release spare_g12_aoi22_0/A2
release spare_g12_aoi22_0/B1
release spare_g12_aoi22_0/B2
connect spare_g12_aoi22_0/A1 m1_set_busy
connect spare_g12_aoi22_0/A2 m1_set_write
connect spare_g12_aoi22_0/B1 m1_start_lost
connect spare_g12_aoi22_0/B2 m1_clear_n
connect spare_g12_aoi22_0/Y m1_next_n
release spare_g12_nor2_0/A
release spare_g12_nor2_0/B
connect spare_g12_nor2_0/A _04798_
connect spare_g12_nor2_0/B m1_next_n
connect spare_g12_nor2_0/Y m1_start_lost_next

# the bit, on a spare flip-flop that the clk tree already reaches
release spare_g08_dff_0/D
connect spare_g08_dff_0/D m1_start_lost_next
connect spare_g08_dff_0/QN m1_start_lost_n
release spare_g12_inv_0/A
connect spare_g12_inv_0/A m1_start_lost_n
connect spare_g12_inv_0/Y m1_start_lost

# read: STATUS[3] into read_hold[3]
release spare_g12_nor2_1/A
release spare_g12_nor2_1/B
connect spare_g12_nor2_1/A _06616_
connect spare_g12_nor2_1/B m1_start_lost_n
connect spare_g12_nor2_1/Y m1_status_lost
release spare_g08_xor2_0/A
release spare_g08_xor2_0/B
connect spare_g08_xor2_0/A _06654_
connect spare_g08_xor2_0/B m1_status_lost
release _13395_/A1
connect spare_g08_xor2_0/Y m1_read_data3
connect _13395_/A1 m1_read_data3
