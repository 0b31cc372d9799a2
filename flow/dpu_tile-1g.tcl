# 1 GHz grade of the tile, read after flow/dpu_tile.tcl: release 1.0's outline,
# from its floorplan log (core 81.216 x 160.380 um in a die of 85.536 x 164.700
# um), so that the macros and pins fall where release 1.0 has them
set core_size {81.216 160.380}
# the utilization is what the grade needs inside that outline, recorded and not
# held to release 1.0's target
set utilization_recorded 1
