Trial placement of both levels
==============================

The first full-size netlists of both levels were taken through the floorplan,
the scan swap, the power grid and global placement at the 850 MHz core clock
(``make place`` for the tile, ``make top-place`` for the cluster, on the tile's
placed views). Timing was read at SS with 5% OCV, 35 ps of setup uncertainty,
scan flops and clock gates in, and ideal clocks.

Size
----

The tile synthesizes to 14,778 cells (2,985 registers), 57% of the planned
26,000, and the top to 10,257 cells (3,609 registers) with the tiles as blocks.
With four tiles that is 69,369 synthesized cells against the estimate of
118,000. ``COLUMNS = 2`` was kept: it is the only value that gives 256-bit
weight beats, four weight macros and six accumulator macros in each tile, and
so the 46 macros that the requirements fix.

Tile floorplan
--------------

The two macro columns are 168 um tall (two ``fakeram_256x64`` of 42 um and
three ``fakeregfile_64x64`` of 28 um), so the core cannot be shorter than that.
At the largest aspect allowed (1:2) the core is then 84.7 x 169.3 um, and the
cells, taps and macros fill 46.6% of it. 53% would need a core 73.7 um wide, an
aspect of 1:2.3. The aspect was held, and the utilization miss is listed in
``signoff/pending``.

The macros' pins lie on their west edge in R0, so the west column is mirrored
(MY) to face the spine and the east column stays in R0.

::

  targets: core 84.66 x 169.29 um, aspect 1:2.00, utilization 46.6%
  targets: pending dpu_tile_utilization: utilization 46.6%, not within 2 points of 53%

Timing
------

The tile's worst path runs from the product exponent register through the
largest-exponent compare and a ripple of full adders for the shift amounts into
``u_align_csa``, at about 1,013 ps. The accumulate loop has 210 ps to spare.
The top's worst path is the rows x chunks product in ``u_job_seq``, a chain of
26 full adders in one cycle, which settles during the weight load and meets
with 46 ps to spare.

::

  tile:  110.7   slack (MET)   u_mul ... exp_q -> u_align_csa.g_col[0].shift_q
  top:    46.5   slack (MET)   u_job_seq.job_chunks_m1[2] -> u_job_seq.vec_total[15]

======== ========== ========== ============ ============ ========== ==========
Level    WNS (ps)   TNS (ps)   Hold, ideal  Utilization  Placed     Cell area
                               clocks (ps)               cells      (um2)
======== ========== ========== ============ ============ ========== ==========
dpu_tile +110.7     0          -8.9         46.6%        16,046     2,413
top      +46.5      0          -7           strip only   12,414     2,124
======== ========== ========== ============ ============ ========== ==========

Both levels meet the target of a placed WNS no worse than -59 ps. Hold was
left to repair after the clock tree.

Top floorplan
-------------

The die is 399.6 x 249.75 um (1.60:1). The four tiles stand in one row along
the north edge in R0, with channels of 9.936 um, and the south strip holds the
six buffer macros beside the link pins. The strip's logic covers about 2,100
of its 21,900 um2, because the die's height follows from the 1.6 ratio and not
from the strip's logic. Global routing of the placed top had no overflow, with
the tightest spot at 118% of a tile's pin row.

Not checked
-----------

Clock trees, hold repair, routing and power were not part of these runs.
