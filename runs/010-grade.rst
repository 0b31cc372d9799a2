1 GHz grade
===========

The 1 GHz grade is release 1.0's RTL, outline, macro places and pins with a
core period of 1.000 ns. It is built by ``make GRADE=1g`` into
``build/dpu_tile-1g`` and ``build/dpu_cluster-1g`` from the constraints
``constraints/*-1g.*.sdc``, which differ from release 1.0's in the period and
in the bounds that follow from it, and it is signed off under
``signoff/dpu_tile-1g.toml`` and ``signoff/dpu_cluster-1g.toml``. Both include
the locked limits, and each has a ``[frozen]`` table whose start is release
1.0's routed layout of that level, with ``ports``, ``pins``, ``pin_order`` and
``outline`` kept.

Release 1.0 left 61.7 ps at SS in the tile, on paths from ``u_mul`` and
``align_csa``'s ``shift_q`` registers that carry about 1.0 ns of LVT and RVT
logic, so the grade needed about 176 ps more from the same RTL. The balanced
build of release 1.0 weighs area against the clock and stops once the clock is
met, with 1.7% SLVT cells in the tile.

Attempt 1: synthesis for speed
------------------------------

Synthesis builds the grade for speed at high effort, against the 1.000 ns
clock, with release 1.0's cell choice (every Vt for logic, LVT registers). The
floorplan takes release 1.0's core of 81.216 x 160.380 um instead of sizing one
from the cells, so macros and pins fall where release 1.0 has them, and every
later stage runs as in release 1.0. Synthesis reported::

  dpu_tile     15958 cells, 2985 of them registers, area 6380.8; the period comes to 707 ps under a clock of 1000 ps
  dpu_cluster  10198 cells, 3621 of them registers, area 33329.8; the period comes to 909 ps under a clock of 1000 ps

The tile's slowest path at placement runs from ``u_mul``'s ``exp_q`` to
``align_csa``'s ``shift_q`` and arrives after 893 ps, against 1,015 ps for
release 1.0's slowest at its placement. The top's placement missed by 30.2 ps
on the scan chains through the tiles, which the functional mode times like the
links (such as ``u_tile3`` ``scan_out[9]`` to its port), and by a few ps on two
register-port and sequencer paths. The routing stage's repair met them.

============ ============== ========= ======== ========= ======= ======= ========
Level        Stage          WNS at SS TNS (ps) Hold at   SLVT    Utiliz- Overflow
                            (ps)               FF (ps)           ation
============ ============== ========= ======== ========= ======= ======= ========
dpu_tile     placement      +47.4     0        n/a               52.5%
dpu_tile     clock tree     +38.7     0        +10.0
dpu_tile     routing        +38.4     0        +10.4                     0
dpu_tile     post-route     +43.7     0        +10.5
dpu_tile     sign-off       +48.3     0        +10.0     3.2%    53.9%
dpu_cluster  placement      -30.2     -123.9   n/a
dpu_cluster  clock tree     -52.3     -149.9   +8.2
dpu_cluster  routing        +22.7     0        -0.1                      0
dpu_cluster  post-route     +35.3     0        +16.0
dpu_cluster  sign-off       +38.6     0        +10.8     3.9%
============ ============== ========= ======== ========= ======= ======= ========

Placement, clock tree and routing figures are the stages' own, on estimated or
global-route parasitics, and the stages before routing time with ideal or
just-built clocks. Post-route and sign-off figures are on extracted parasitics.
The tile's utilization is what the grade needs inside release 1.0's outline:
53.9% of the core once routed, against 53.0% for release 1.0, with 19,211 cells
against 18,387. Hold at FF stays above release 1.0's +6.8 ps in the tile, so
setup was not bought with hold.

The first attempt met the period at both levels, so no second attempt and no
change of RTL were needed. The top took three builds of the same attempt, for
hold and for the grid below. Its first build signed off with +69.4 ps of setup
and +3.5 ps of hold at FF, on link inputs into ``u_op_rx``. The post-route
stage had read +10.0 ps there, because its session with both corners loaded
reads hold better than sign-off's session of the fast corner alone, here by
6.5 ps. The grade's top therefore repairs hold to 16 ps in that stage (692
cells on the final grid), and sign-off reads +10.8 ps, still 5.2 ps below the
stage's own reading. The top has 2,236 hold buffers, against 1,794 in release
1.0, of which 1,140 are on the link inputs into ``u_op_rx``. The table gives
the final build.

The grade's tile tree takes 195 ps at SS, as release 1.0's takes 196 ps, and
the top's tree brings each tile's registers to within 15.2 ps of its own at SS
(``make top-clocks GRADE=1g``)::

  clocks ss: top registers at 339.8 ps on average
  clocks ss: u_tile0 clk at 132.3 ps, slew 36.8 ps, its tree 195.4 ps, registers at 327.8 ps, -12.0 ps from the top's
  clocks ss: u_tile1 clk at 130.1 ps, slew 33.7 ps, its tree 194.5 ps, registers at 324.6 ps, -15.2 ps from the top's
  clocks ss: u_tile2 clk at 138.6 ps, slew 35.2 ps, its tree 195.0 ps, registers at 333.6 ps, -6.2 ps from the top's
  clocks ss: u_tile3 clk at 139.9 ps, slew 36.8 ps, its tree 195.5 ps, registers at 335.4 ps, -4.4 ps from the top's

Power and IR drop
-----------------

Sign-off's ``power`` and ``ir`` charge every macro at the locked 850 MHz
figures (4 mW and 3 mW), so for the grade they understate the macros' share by
6.02 mW a tile and 28.34 mW for the cluster. Sign-off gives 44.63 mW for the
tile, 34.26 mW of it macros, and 212.40 mW for the cluster. At the 1 GHz
figures these become about 50.65 mW and 240.74 mW.

``make check-ir-scaled`` bounds the drop at the 1 GHz figures by sign-off's
drop times one plus the largest extra share (specification, Power grid and IR
drop). On release 1.0's layouts, with the cells at 850 MHz, the bound gives
1.342% and 1.637% at the top (VDD and VSS), over the top's 1.5%. The drop maps
put most of it in the reach from each tile's M6 pins, along its centre line, to
the nearest M7 strap of their rail, up to 3.5 um away. Grid-only solves with
each layer made ideal in turn, run on a copy of release 1.0's database by
scripts that are not kept in the project, gave 5.1 and 6.5 mV of the top's 8.0
and 9.7 mV to M6 and at most 1.5 mV to any of M7, M8 and M9. The grade first
paired a VDD and a VSS M7 strap on every tile's centre line at a ninth of the
tile pitch (10.608 um) in place of release 1.0's straps. By the bound that gave
0.971% and 0.992% at the top, but the top's abstract then failed ``make
check-release-abstract``, because 286 of its supply pin shapes, where the M7
straps meet the die's north and south edges, had moved. Sign-off's ``frozen``
check of pins had passed that layout. The grade now keeps release 1.0's M7
straps and adds a strap of each rail within a strap's width of each tile's
centre line, seven in all because ``u_tile2`` already has a VDD strap there,
and each stops at the core's edge. M8, M9 and the bump sources are unchanged.
Wider M8 and M9 straps would save about 0.35 mV and more feed points under each
pad about 0.06 mV, so neither was taken. On the grade's layouts::

  ir_scaled: dpu_tile VDD: sign-off 0.397% (2.780 mV), at the scaled macro power at most 0.467% (limit 0.5%)
  ir_scaled: dpu_tile VSS: sign-off 0.414% (2.900 mV), at the scaled macro power at most 0.487% (limit 0.5%)
  ir_scaled: dpu_cluster VDD: sign-off 0.739% (5.170 mV), at the scaled macro power at most 0.870% (limit 1.5%)
  ir_scaled: dpu_cluster VSS: sign-off 0.947% (6.630 mV), at the scaled macro power at most 1.115% (limit 1.5%)
  ir_scaled: VDD: 0.467 + 0.870 = 1.337% (at most 2%)
  ir_scaled: VSS: 0.487 + 1.115 = 1.603% (at most 2%)

The tile keeps release 1.0's grid, and its bound of 0.487% on VSS leaves 0.013
points of margin. A node-by-node solve of the extra current alone, added to
sign-off's maps, was tried first. On the grade's grid its maps disagreed with
sign-off's at the tiles (776 uV against 19 uV of drop), so it was dropped, and
the check uses the bound, which needs no solve of its own.

Release run
-----------

Release 1.1 is commit ``a61d8bc``. A clean checkout of ``7b072d2`` was built
on 8 threads. There ``make signoff`` passed for release 1.0, and ``make
signoff GRADE=1g`` passed sign-off at both levels but failed two project
checks. The summed-drop check looked for the tile under its run's name
(``dpu_tile-1g``), and the abstract check found the top's supply pins moved by
the paired M7 straps. Commits ``25f67c1`` and ``a61d8bc`` mended the check and
the grid. The same checkout, updated to ``a61d8bc``, rebuilt release 1.0's top
to a layout equal to the first (its DEF compared line for line from the
components on) and the grade's top anew, and ``make signoff GRADE=1g`` then
ended with exit 0::

  signoff run signoff/dpu_tile-1g.toml --release --out build/signoff/dpu_tile-1g
  SIGNOFF PASS dpu_tile-1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
  signoff run signoff/dpu_cluster-1g.toml --release --out build/signoff_top-1g
  SIGNOFF PASS dpu_cluster-1g: 31 passed; not applicable: antenna, rebuilt, faults
  targets: utilization 53.9% inside release 1.0's outline, recorded for the grade
  slvt: all levels: 94441 cells, SLVT 3.4%
  ir_sum: VDD: 0.397 + 0.739 = 1.136% (at most 2%)
  ir_sum: VSS: 0.414 + 0.947 = 1.360% (at most 2%)
  release_abstract: abstract dpu_cluster: size 385.776 x 241.110 um, 488 pins
  release_abstract: PASS: the same as release 1.0
  ir_scaled: passed
  handoff_manifest: build/handoff-1g/dpu_cluster/MANIFEST, 15 files, 179684312 bytes

``record`` passed at both levels against rows recorded from a clean build of
``11f2625``, whose top had the paired M7 straps (setup +47.1 ps and hold
+13.8 ps there). Release 1.0's ``make signoff`` in the same checkout at
``7b072d2`` ended::

  SIGNOFF PASS dpu_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS dpu_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  ir_sum: VDD: 0.422 + 1.140 = 1.562% (at most 2%)
  ir_sum: VSS: 0.366 + 1.390 = 1.756% (at most 2%)
  integration notes in doc/integration match the build

and ``make check-ir-sum`` gave the same sums at ``a61d8bc``. In the same
checkout ``make flat-timing GRADE=1g`` gave::

  flat SS setup: wns +39.8 ps, tns 0.0 ps; sign-off top +38.6 ps, tile +48.3 ps
  flat FF hold: wns +10.0 ps, tns 0.0 ps; sign-off top +10.8 ps, tile +10.0 ps
  flat TT setup: wns +157.0 ps, tns 0.0 ps; sign-off top +161.5 ps, tile +196.6 ps

and passed at SS, TT and FF. CI (``.ci/run`` with an empty ``HOME``) passed
17 of 17 steps in a fresh clone of ``7b072d2`` and again in one of
``a61d8bc``, among them the grade's configurations and its tile through
placement. Its steps took 1,816 s and 1,392 s in all, on a machine that was
running sign-off at the same time.

The top's rows in ``runs/signoff.csv`` were then recorded again from the
release run's layout in a run of their own (``--record``), which passed with
setup +38.6 ps, hold +10.8 ps and 212.40 mW, so that the record holds the
released top and not the build with paired straps.
No fresh checkout of ``a61d8bc`` was built from empty.

.. figure:: ../doc/figures/1g/dpu_cluster_routed.png
   :width: 480
   :alt: routed 1 GHz cluster

   The grade's routed cluster from that run, drawn by ``make GRADE=1g
   top-routed-picture``.

Not run
-------

- The grade's macro figures are the requirements' 850 MHz figures scaled by the
  clock, not a characterization, and every macro figure still rests on the
  kit's typical-only views.
- The drop at the 1 GHz figures is bounded, not solved.
- No second or third attempt was made, because the first met the period.
