Both levels from a clean checkout
=================================

``make signoff`` was run in a fresh clone of commit ``9e1e762``, with an empty
build folder: both levels were built to GDS and their views, the tile's whole
sign-off ran, then the top's, then the project's own target checks. The tile
passed, and the top passed every check but ``record``::

  FAIL  record       15 of 16 items passed, 0 s
        fail synth_cells: 10290, recorded as 10079 (within 202)
  SIGNOFF FAIL dpu_cluster (not signed off): 29 passed; failed: record

The recorded figures had come from the working build, where stages had been
rebuilt one at a time while the scripts changed under them. Its tile placement
no longer matched what the committed scripts give: two placements from the
same grid database, each with 8 threads, gave the clean checkout's DEF to the
byte, and the working build's differed. The top was then synthesized against
the views of that older tile, which moved its cell count by 2%. The clean
checkout's build is the one that the committed files give, so both levels'
sign-off was run again on it with ``--record``, and both gave SIGNOFF PASS.
The working build was replaced by the clean one.

============================= ============== ============== ==============
Figure                        Working build  Clean checkout Clean, flat
============================= ============== ============== ==============
Tile setup, SS                +55.0 ps       +56.0 ps
Tile hold, FF                 +6.1 ps        +7.8 ps
Top setup, SS                 +151.9 ps      +131.3 ps      +48.5 ps
Top hold, FF                  +6.6 ps        +7.4 ps        +4.5 ps
Top shift setup, SS           +468.7 ps      +486.7 ps
Top synthesized cells         10,079         10,290
Placed cells, tile and top    18,067, 16,546 18,210, 16,731
Tile IR drop, VDD / VSS       0.46% / 0.31%  0.39% / 0.28%
Top IR drop, VDD / VSS        1.32% / 1.36%  1.32% / 1.37%
============================= ============== ============== ==============

The flat column is ``make flat-timing`` on the clean build: its worst setup is
inside a tile and its worst hold is on an operand-link input, as before. The
project's checks on the clean build:

::

  targets: core 85.09 x 169.56 um, aspect 1:1.99, utilization 47.7%
  targets: rows' box 64.31 x 169.56 um (10905 um2), utilization 63.1% of it, as sign-off counts it
  slvt: dpu_tile: 18210 cells (SL 320, L 1808, R 16082), SLVT 1.8% (at most 28%)
  slvt: dpu_cluster: 16731 cells (SL 655, L 1157, R 14919), SLVT 3.9% (at most 28%)
  channels: u_tile0 to u_tile1: 9.936 um
  ir_sum: VDD: 0.386 + 1.319 = 1.705% (at most 2%)
  ir_sum: VSS: 0.280 + 1.365 = 1.645% (at most 2%)
  row_switch_latency: 30 row-switch reads measured in build/tile_unit/sim.log: 30 at 4 cycles

The scan shift simulation passed through all 10 chains of the cluster and the
2 of the tile, and the four-state reset simulation of both netlists passed.

A second ``make signoff`` in a clean clone of commit ``61dc803`` gave SIGNOFF
PASS at both levels, with ``record`` passing against these figures, and every
project check passed::

  SIGNOFF PASS dpu_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS dpu_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Not checked: which change of script left the working build's tile placement
stale was not traced. A later look found that the back end's two-corner
setting reached the placement when the clock-tree stage built it, so the
placement depended on the target that started the build. That setting is now
private to the back end.
