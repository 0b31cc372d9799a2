Base revision 2: baseline of both grades
========================================

Base revision 2 takes release 1.3's START_LOST into ``rtl/`` and is built at
both levels of both grades with release 1.2's flow settings, constraints,
floorplan and spares. It is the starting point of the power and area recovery
of release 1.4, whose bench this work completes and then holds. Release 1.3
stays the current release and builds from ``f775a6e``.

RTL
---

``rtl/reg_port.sv`` takes the change of release 1.3's patch as it was, and
``dpu_rev_pkg`` sets ``BASE_REV`` to 2 and ``METAL_REV`` to 0, so REV reads
32'h0000_0200. The eight metal revision tie pairs stay. The model reads base
revision 2 and keeps releases 1.2 and 1.3 as entries of its REV table
(63 tests pass).

START_LOST's checker was a ``bind`` from the bench into ``reg_port``. Sign-off's
design check refuses that in the bench that it runs::

  fail bench/inside: 1 places where the bench reaches inside the design: ... bind reg_port

The checker is therefore written into ``reg_port`` as assertions, as
``job_seq`` and ``act_buf`` already hold theirs (R43). It runs in every
simulation of the RTL, sign-off's bench and coverage runs at both levels
included, but not in sign-off's mutant runs, which drop assertions, or in its
gate-level runs of the flat cluster netlist. Its flags have no load, and
synthesis of both grades' tops with and without the assertions gave netlists
equal byte for byte. This is the only change to ``rtl/`` besides the fold and
the revision.

Bench
-----

The bench expects REV 32'h0000_02NN and START_LOST at every metal revision N
of base 2, given by ``+metal_rev=N``. Every earlier test stays, in sign-off's
12 runs. The gate-level benches hold no constant that a re-implementation may
change:

================== =========================================================
Input              Source
================== =========================================================
chain count        width of ``scan_in`` in the netlist under test
chain lengths and  the stitching's record in each level's ``place.log``, a
clocks             top chain through a tile adding the tile's chain
polarities         traced through the netlist
clock periods      the grade's ``create_clock`` lines, functional mode for
                   reset, REV and START_LOST, shift mode for scan
metal revision     ``+metal_rev``, by default the package's
================== =========================================================

A missing plusarg, record or netlist stops the run with a failure. ``make
gate-sims`` passes on both grades' netlists of base revision 2 (``SCAN PASS``
on 2 chains of 1,493 and 1,492 registers in the tile and on 10 chains at the
top, ``RESET PASS`` at both levels, REV 0000_0200, ``LOST PASS``), and each of
its bad cases fails with the bench's own message: a cut scan link, a register
without reset, a flipped metal revision, a swapped tie pair, a missing metal
revision, and a START_LOST register whose data input is stuck at 0. Release
1.3's netlists, given on the command line, fail both runs at both grades::

  error: REV after reset: address 7 reads 00000101, expected 00000200
  ERROR: tb/rev_tb.sv:126: REV FAIL: 2 errors in 4 reads
  error: REV after reset: address 7 reads 00000101, expected 00000200 under mask ffffffff
  ERROR: tb/lost_tb.sv:194: LOST FAIL: 1 errors in 19 accesses

Release 1.3 has START_LOST, so its START_LOST run fails on REV alone.

BUSY's fall (R42)
~~~~~~~~~~~~~~~~~

The crossing of the release was not the cause: in every step of the sweep the
START reached the sequencer exactly one cycle after its distance, and the
request never changed within 61 ps of a ``clk`` edge. ``job_seq.phase``
toggles in every cycle from the end of the core reset, and a vector is
broadcast only in the cycle of its bank's phase, so BUSY falls in cycles of
one parity. A probe in the sequencer showed it at 850 MHz::

  phase_probe: release in tb cycle 43521, phase 1
  phase_probe: START sampled at the edge ending tb cycle 44554, busy 0   (1,034 edges: taken)
  phase_probe: release in tb cycle 49168, phase 0
  phase_probe: START sampled at the edge ending tb cycle 50200, busy 1   (1,033: lost, in the fall cycle)
  phase_probe: release in tb cycle 52772, phase 0
  phase_probe: START sampled at the edge ending tb cycle 53806, busy 0   (1,035: taken)

The first START taken arrives 1,034 edges after the release at phase 1 and
1,035 at phase 0, at both grades. The specification gives the range and its
reason (Clocks, resets and test). The sweep now sets the release's phase,
finds the edge, and checks four distances at each phase against it with no
tolerance: the START one cycle before the edge must set START_LOST alone, and
every START must show BUSY or START_LOST, never both and never neither. At
1 GHz a ``cfg_clk`` cycle is ten ``clk`` cycles and cannot change the parity,
so the step there takes a core reset one cycle longer. ``make
lost-guard-edge-rejects`` shows the sweep failing when it expects the same
edge at both phases.

A set and a clear in one cycle (R41)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A unit-level run of ``reg_port`` cannot drive it either. The set needs
``start``, decoded from the held address at CTRL, while BUSY is high, and the
clear needs a write decoded from the same held address at STATUS, so no value
of the port's inputs or registers gives both in one cycle. The assertion
stays, and the model tests the rule.

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

``signoff run --only lock,design,bench,mutants,coverage`` on the final bench
and RTL (``92fd123``, the same files as the release run):

================== =========== ================ ================
Configuration      Bench       Mutants, all /   Lines / branches
                   cycles      control
================== =========== ================ ================
``dpu_tile``       32,813      93.3% / 90.0%    100% / 100%
``dpu_cluster``    32,813      86.7% / 90.0%    100% / 100%
``dpu_cluster-1g`` 32,812      86.7% / 90.0%    100% / 100%
================== =========== ================ ================

The cluster draws five mutants of ``reg_port``, and the bench kills each: 11
(``start_lost`` inverted at its read), 18 (the request synchronizer's reset
stuck at 1), 105 (``ack_flag`` stuck at 0), 111 (``cfg_req`` stuck at 0 into
``req_held``) and 113 (the load of ``cfg_rdata`` stuck at 0). The tile's
configuration lists only the tile's files, so it draws none there. The
cluster's six survivors are release 1.2's, and ``make mutant-checks`` settles
them as before.

``make lost-guards-rejects`` shows six broken copies of ``reg_port`` failing
both in the bench and in the assertions, the sweep with a wrong edge, and a
metal revision 3 package read as metal revision 0.

Make and CI
-----------

``make signoff`` builds base revision 2 from ``rtl/`` and signs off the tile
and the top. Release 1.3's patch, descriptions, design files and sign-off
configurations left main, and the README says how release 1.3 builds from
``f775a6e``. The metal-only stage stays with its checks and their cases: the
description check and its refusals, the held routing, the layout comparison,
and the stage's refusal of negative setup, which now runs release 1.2's
rehearsal description on base revision 2's top under a short clock. The
integration notes gain a register map page, generated from the RTL, with its
change against release 1.3's map (REV alone).

CI runs its 23 steps in four lanes side by side (``scripts/ci.sh``): the
850 MHz tile's flow and the checks on its builds, the tile's function and the
1 GHz grade's tile, the top's function, and the model with the checks of the
RTL and the bad cases. A step may use only what its own lane or the shared
first step built. Nothing was dropped or shortened. In a fresh clone of
``0904baf`` with an empty ``HOME``, on the machine with nothing else running,
``.ci/run`` passed 23 of 23 steps in 500 s (8 min 29 s with the package
installation), against 1,206 s for release 1.3's steps one after another. The
top's function, 428 s, is the longest lane. An earlier run in a fresh clone of
``2ae7fb9``, while both grades' sign-off ran on the same machine, passed in
622 s.

Baseline
--------

``make signoff`` and ``make signoff GRADE=1g`` ran in fresh clones of
``2ae7fb9``, one for each grade, built from empty on 8 threads. Their first
run recorded the figures (``SIGNOFF_FLAGS=--record``) and failed only the
integration notes check, whose committed notes were release 1.3's. The notes
were regenerated there, and the figures and notes were committed as
``190aeb7``. Both clones were updated to it, and ``make signoff`` was run
again in each with the release bars. Both exited 0: SIGNOFF PASS for
``dpu_tile``, ``dpu_cluster``, ``dpu_tile-1g`` and ``dpu_cluster-1g``, with
``record`` within tolerance, every project check, the hand-off, the notes
check, flat timing at SS, TT and FF, the gate-level runs with their bad cases,
and the shift paths. The layouts were not rebuilt between the two runs. Every
final DEF equals the working build's line for line, and the tiles' equal
release 1.2's, since the tile's RTL and flow did not change. ``signoff/pending``
is empty, and no bar was missed. The figures below come from the second run,
and ``make baseline-figures`` wrote the full tables into ``doc/baseline`` and
``doc/baseline/1g``.

Timing, setup at SS and hold at FF (ps):

============ ================= ================= ================= =================
Level        850 setup         850 hold          1 GHz setup       1 GHz hold
============ ================= ================= ================= =================
tile         +46.2             +10.1             +37.9             +9.7
top          +96.3             +10.0             +69.0             +10.0
flat         +46.0             +8.6              +37.9             +10.0
============ ================= ================= ================= =================

The top's netlist gained the START_LOST register and its decode, so its
layout is new: 10,514 synthesized cells at 850 MHz against release 1.2's
10,281, and 10,191 at 1 GHz against 10,574. Its setup rose from release 1.2's
+53.3 to +96.3 ps at 850 MHz and from +65.4 to +69.0 ps at 1 GHz. Flat hold at
FF is +8.6 ps at 850 MHz, inside a tile, 1.5 ps below the tile's own, within
the 4 to 6 ps that flat timing is known to take off a block's hold.

Cells and cell area by class (cells / um2). Logic is the synthesized logic,
cells resized in layout included. Repair is the buffers and rebuilt logic of
setup repair, the slew and load buffers, and the input port buffers:

======================= ================ ================ ================ ================
Class                   tile 850         top 850          tile 1 GHz       top 1 GHz
======================= ================ ================ ================ ================
logic                   11,669 / 1,224.3 6,860 / 621.5    12,323 / 1,319.1 6,498 / 607.2
registers               2,985 / 1,090.1  3,622 / 1,322.2  2,985 / 1,090.0  3,622 / 1,327.3
clock gates             27 / 11.6        13 / 6.1         27 / 18.9        13 / 9.1
clock tree              145 / 33.8       192 / 44.8       113 / 26.4       141 / 32.9
hold buffers            2,037 / 170.2    1,592 / 134.7    2,190 / 182.3    1,352 / 110.0
setup repair            917 / 73.5       1,785 / 146.5    1,102 / 92.9     1,781 / 149.9
slew and load repair    1 / 0.1          2,667 / 229.4    0 / 0            2,403 / 210.4
input port buffers      287 / 22.4       448 / 33.0       287 / 21.9       449 / 33.4
spares                  240 / 29.2       216 / 26.2       240 / 29.2       216 / 26.2
ties                    492 / 21.5       17 / 0.7         492 / 21.5       17 / 0.7
total                   18,800 / 2,676.7 17,412 / 2,565.2 19,759 / 2,802.0 16,492 / 2,507.1
taps (apart)            1,993 / 58.1     3,783 / 110.3    1,993 / 58.1     3,783 / 110.3
decaps (apart)          20,320 / 4,886.1 63,802 / 18,311  19,711 / 4,765.8 63,989 / 18,374
fill (apart)            10,011 / 208.4   9,571 / 198.9    9,828 / 203.4    9,400 / 193.9
======================= ================ ================ ================ ================

Utilization is 53.3% in the tile at 850 MHz and 54.3% at 1 GHz. At the top
sign-off counts the tiles and buffer macros against the core, 60,565 um2 of
macros in 26,675 um2, and reads 237.1% and 236.9%. The top's own cells take
2,565 and 2,507 um2.

Hold buffers by the paths that they serve (``make tile-hold``, ``make
top-hold``). The top's report counts a buffer in every group on whose worst
path it lies:

======================================= ======= ======= ======= =======
Path                                    tile    top     tile    top
                                        850     850     1 GHz   1 GHz
======================================= ======= ======= ======= =======
macro inputs (memory write data mostly) 1,210           1,018
input ports                             504             787
scan inputs                             312             327
other registers                         11              58
link ports into ``u_op_rx``                     821             698
registers into ``u_act_buf``                    368             382
registers into ``u_res_buf``                    224             168
registers into ``u_op_rx``                      139             6
registers into ``u_drain_norm``                 5               57
others                                          32              41
all                                     2,037   1,592   2,190   1,352
======================================= ======= ======= ======= =======

Power at TT on the ``workload`` test, from the activity and extracted
parasitics that sign-off's power reads (mW; each macro's stated figure added
to the switching that its Liberty charges, and each tile at the top at its own
run's total):

===================== ========== ========== ========== ==========
Group                 tile 850   top 850    tile 1 GHz top 1 GHz
===================== ========== ========== ========== ==========
clock network         1.339      1.818      1.527      1.898
registers             3.517      3.743      4.213      4.451
combinational logic   3.697      2.804      4.675      3.183
macros                34.210     195.189    34.264     202.885
total                 42.763     203.554    44.679     212.417
===================== ========== ========== ========== ==========

===================== ========== ========== ========== ==========
Kind, cells only      tile 850   top 850    tile 1 GHz top 1 GHz
===================== ========== ========== ========== ==========
switching             3.511      3.425      4.296      3.942
internal              5.037      4.931      6.108      5.576
leakage               0.005      0.009      0.011      0.015
===================== ========== ========== ========== ==========

Leakage by threshold voltage at TT (uW, with the cells of each):

====== ================ ================ ================ ================
Vt     tile 850         top 850          tile 1 GHz       top 1 GHz
====== ================ ================ ================ ================
LVT    1.573 (1,696)    2.005 (1,419)    2.048 (2,285)    1.922 (1,498)
RVT    1.925 (16,989)   2.168 (15,521)   1.945 (16,883)   2.022 (14,123)
SLVT   1.677 (115)      4.612 (472)      7.405 (591)      10.979 (871)
====== ================ ================ ================ ================

Static IR drop, worst of each rail, against the limits of 0.5% (tile), 1.5%
(top) and 2% summed:

============== ================= ================= =====================
Grade          tile VDD / VSS    top VDD / VSS     sum VDD / VSS
============== ================= ================= =====================
850 MHz        0.345 / 0.354%    1.145 / 1.396%    1.490 / 1.750%
1 GHz          0.408 / 0.417%    0.659 / 0.948%    1.067 / 1.364%
1 GHz, scaled  at most 0.479 /   at most 0.777 /   at most 1.256 / 1.606%
macro power    0.491%            1.115%
============== ================= ================= =====================

The recovery has most to take from the hold buffers (1,352 to 2,190 a level),
the top's slew and load repair (2,403 to 2,667 cells), and at 1 GHz the SLVT
cells, which are 5% of the top's cells and three quarters of its leakage.
Leakage is a small part of the power at TT, and about seven times larger at
SS.

Shift mode
----------

The README's scan shift figure was the register port's ``cfg_clk`` to ``clk``
bound of one core period in the shift mode, not a path of the shift (R44).
``make shift-paths`` times both on a sign-off run's layout and parasitics, as
sign-off does, and its figures equal sign-off's own timing output:

================== ======================== ==================================
Grade, build       Shift-mode bound (SS)    Worst shift path (SS)
================== ======================== ==================================
850, release 1.2   +413.0 ps, addr_held[0]  +4,409.7 ps, ``u_tile3/scan_out[0]``
                   to wt_count[3]           to ``scan_out[8]``
850, release 1.3   +388.3 ps, same path     +4,408.4 ps, same path
850, base 2        +405.1 ps, addr_held[3]  +4,411.2 ps, same path
                   to wr_beat[2]
1 GHz, release 1.2 +334.9 ps, addr_held[3]  +4,539.8 ps, ``u_tile3/scan_out[0]``
                   to ``u_op_rx.ready``     to ``scan_out[8]``
1 GHz, release 1.3 +325.2 ps, same path     +4,539.7 ps, same path
1 GHz, base 2      +236.6 ps, addr_held[2]  +4,549.8 ps, ``u_tile3/scan_out[1]``
                   to ``u_job_seq.row[5]``  to ``scan_out[9]``
================== ======================== ==================================

Every one of the top's 3,640 chain ends is timed along its chain. The shift
paths are bounded by the 5 ns port budgets of the 10 ns shift clock, so they
have microseconds of slack. The bound is the register port's crossing of one
core period. Base revision 2's top is a new layout of a new netlist, and at
1 GHz its bound runs through the sequencer's row counter, 88.6 ps below
release 1.3's. That path was not traced further.

Release 1.3's bound at 850 MHz fell 24.7 ps, from +413.0 to +388.3 ps, on the
same path from ``u_reg_port.addr_held[0]`` to ``u_job_seq.wt_count[3]``. The
change wired ``spare_g08_nand2_0/A`` to ``net6306``, the buffered
``~addr_held[0]``, for its ``addr01_any`` term. The spare stands at
(112, 51) um, 12 um east of the net's other loads, so the net's wire grew from
3.28 to 7.09 fF and its load from 5.85 to 10.62 fF, and the buffer's output
slew from 51 to 89 ps:

=================================== ========= ========= =======
Stage (arrival, ps)                 1.2       1.3       change
=================================== ========= ========= =======
``load_slew6335`` driving net6306   63.04     76.57     +13.53
wire of net6306 to ``_14107_/E``    3.74      8.21      +4.47
``_14107_`` (AND5x1, slower input)  70.00     75.55     +5.55
later stages                                            +1.1
total                               742.50    767.20    +24.70
=================================== ========= ========= =======

Coupling from the change's own wires to the net is 0.27 fF, so nearly all of
the drop is the spare's pin and the longer wire. At 1 GHz the bound fell
9.7 ps the same way, on ``~addr_held[2] & ~addr_held[3]``, which gained
``spare_g14_inv_0/A``. The open timer passes no clock through a clock gate
whose enable and test enable are held constant, because the kit's gate carries
a ``when`` condition on its clock arc, and 1,856 of the top's 3,639 chain ends
were unclocked in the shift mode. The script reads a copy of the sequential
Liberty without the condition (R45).

Not run or open
---------------

- START_LOST's assertions do not run in sign-off's mutant runs, which drop
  assertions, or in its gate-level runs of the flat cluster netlist. The
  tile's configuration draws no mutant of ``reg_port``.
- The failures of the gate-level REV and START_LOST runs on release 1.3's
  netlists were seen once, with those netlists given on the command line from
  release 1.3's release run. Main cannot build them, so the standing bad
  cases are faults put into main's own netlists.
- The synchronizer's third or fourth edge for a START in silicon is analysis.
  The simulation has no delays, and its request never came within 61 ps of a
  ``clk`` edge.
- The guard runs are at 850 MHz. At 1 GHz the BUSY sweep runs in sign-off's
  bench of the grade (the ``regs`` run).
- The hold buffers' area by path is each path's count at the level's mean
  hold-buffer area, because the hold reports do not name the buffers. The
  total is exact.
- Cells resized in layout are found by comparing masters with the synthesized
  netlist, so a threshold-voltage swap counts as a resize.
- The register-port bound in the shift mode at 1 GHz fell to +236.6 ps on a
  new path of the new layout, and was not traced.
- The first ``make check-eco-slack-rejects`` of the release run failed: under
  its case's core clock of 1,100 ps, 76 ps short, base revision 2's top still
  met setup by 20.3 ps, since it meets 1,176 ps by 96.3 ps where release 1.2's
  top met it by 53.3 ps. The case now takes 1,050 ps, and ``make
  check-eco-slack-rejects`` passed in the working build of ``2ae3280`` and
  then in the 850 MHz release clone updated to ``cb2a8df``, without a rebuild,
  with the stage refusing ``setup -29.7 ps at SS``.
- Earlier open points stand: ties of half a unit at the accumulator's
  alignment, mutant survivors settled by checks, placeholder macro views and
  one RC deck, the 1 GHz drop bounded rather than solved, and the link and
  memory hold buffers (R33, R36), which are the recovery's work.
