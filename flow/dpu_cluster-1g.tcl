# 1 GHz grade of the top, read after flow/dpu_cluster.tcl: the top's outline
# follows from the tile's, which the grade keeps, so nothing differs yet
