# metal revision 1: bit 0 of the metal revision reads 1. The high cell takes
# the bit's wire, and the low cell takes the high cell's open net, so that
# both cells of the pair stay in the netlist.
release u_reg_port.u_metal_rev.g_bit[0].u_tie_lo/L
release u_reg_port.u_metal_rev.g_bit[0].u_tie_hi/H
connect u_reg_port.u_metal_rev.g_bit[0].u_tie_hi/H @u_reg_port.u_metal_rev.g_bit[0].u_tie_lo/L
connect u_reg_port.u_metal_rev.g_bit[0].u_tie_lo/L @u_reg_port.u_metal_rev.g_bit[0].u_tie_hi/H
