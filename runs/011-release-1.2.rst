Release 1.2: spares, metal revision and metal-only ECO
======================================================

Release 1.2 makes both grades ready for a metal-only change. It adds the REV
register with a metal revision read from tie-cell pairs, spare-cell groups at
both levels of both grades, a scripted metal-only ECO stage with its own
sign-off, and a rehearsal that sets metal revision 1 on the routed cluster at
850 MHz. It also holds every build to release 1.0's committed abstract, and
makes the post-route stage read hold as sign-off does.

Revision register
-----------------

``reg_port`` reads REV at address 7: ``dpu_rev_pkg::BASE_REV`` (1) in bits
[15:8] and the eight bits of ``metal_rev`` in bits [7:0]. ``metal_rev`` holds a
``TIEHIx1`` and a ``TIELOx1`` cell for each bit and selects one of them by
``dpu_rev_pkg::METAL_REV``. Synthesis keeps all 16 cells, as
``u_reg_port.u_metal_rev.g_bit[i].u_tie_hi`` and ``...u_tie_lo`` with the nets
``u_reg_port.u_metal_rev.high[i]`` and ``low[i]``, and each bit reaches
``u_reg_port.read_hold[i]`` through two or three gates. The layout flow places
each pair abutting and fixed beside that logic (``make check-spares``).

The bench's ``regs`` run now ends with the new REV test, which reads REV after
reset, after writes to address 7, and after a register-port reset alone. The
bench holds at most 12 runs for sign-off, so REV could not be a run of its own
there, and ``+test=rev`` runs it alone in the guard and RTL runs. Two existing
checks changed their expected value at address 7 from 0 to REV: the reset
values of all 16 addresses, and the write-and-read loop over the unused
addresses 7 to 15. No check was removed. ``make rev-rtl`` runs the RTL at
metal revision 0 and, with the rehearsal's package and ``+metal_rev=1``, at
1, and ``make rev-rtl-rejects`` shows the bench failing on a package that
leaves REV at 0 and on metal revision 1 read as 0. The model gained the
register map with REV and tests of it (45 tests pass).

Spare cells
-----------

``flow/spares.tcl`` runs in the placement stage after the incremental global
placement. It clusters the placed logic cells (k-means from a fixed start),
stands each group at the logic cell nearest its centre, and places the group's
12 cells there for detailed placement to legalize: 2 ``DFFHQNx1``, 2
``NAND2x1``, 2 ``NOR2x1``, an ``AOI22x1``, an ``XOR2x1``, 2 ``INVx1``, a
``BUFx2`` and the group's ``TIELOx1``, all LVT. The gates and the tie are
``dont_touch``. The flip-flops are connected to their clock port's net, so the
tree builder takes them as sinks, and they become ``dont_touch`` once the tree
is built, because the tree stage's repair had swapped all 40 of the tile's to
RVT. Two top groups by the register port have one flip-flop on ``cfg_clk`` and
one on ``clk``.

A first version named each group's tie cell and its net alike
(``spare_g00_tie``), and sign-off's netlist reader stopped on it ("Cannot add
cell ... because a signal with the same name was already created"). The tie
cell is now ``spare_gNN_tie_0``.

Equivalence of the placed tile with spares (``make equiv-tile``) and the scan
chains of both netlists are unchanged, and sign-off needs no entry for the
spares.

Release 1.0's abstract as the reference
---------------------------------------

``scripts/release_reference.sh 2aea57b reference/release-1.0`` clones the
repository at release 1.0's commit, builds both levels there on 8 threads, and
writes each level's LEF and a DEF of its die, rows, pins and macros. The files
equal those of the release 1.1 run's release 1.0 build. ``make
check-release-abstract`` and the hand-off compare every build of both grades
with them, and sign-off's ``frozen`` check of all four configurations starts
from the committed DEF.

Sign-off's ``frozen`` report (``frozen/start.txt`` and ``final.txt`` in its
folder) lists the outline, the layers and a ``pin`` row for each signal port's
shapes. No supply pin is listed, so a moved supply pin shape does not show
there. The project's abstract check compares the LEF's pins, the supplies
included, its size and origin, and every macro's place and orientation.

Hold in the post-route stage
----------------------------

In release 1.1 the grade's top post-route stage read the link inputs' hold
about 5 ps better than sign-off, at ``op_data[42]`` into
``u_op_rx.data0[42]`` at FF. One factor at a time was changed between
sign-off's own timing script and a session like the stage's:

============= ================== ========== ======= ============================ ==========
Run           Parasitics         SDC read   Corners Reference register (FF)      Slack (ps)
============= ================== ========== ======= ============================ ==========
sign-off      sign-off's SPEF    after SPEF FF      ``skid_data[83]`` 189.4 ps   10.75
stage (1.1)   router extraction  before     SS FF   ``tile_rst_n[3]`` 187.5 ps   16.01
E1            sign-off's SPEF    before     SS FF   ``tile_rst_n[3]`` 193.9 ps   15.24
E6            router extraction  after      SS FF   183.6 ps                     12.07
E4            sign-off's SPEF    after      SS FF   ``data_q[243]`` 189.1 ps     10.46
E5            sign-off's SPEF    after      FF      ``data_q[238]`` 189.0 ps     10.30
============= ================== ========== ======= ============================ ==========

The link budgets take the register nearest the mean clock arrival as their
reference when the constraints are read. The stage read them before any
parasitics, and chose a register that is clocked about 4.5 ps later at FF than
sign-off's choice (about 4 ps of the gap). The router's own extraction gave the
clock nets less and the data nets more capacitance than sign-off's extraction
of the same DEF (about 1.6 ps). Loading both corners in one session was worth
0.16 ps. Derates, the tile's fast view, the driving cell and clock
reconvergence pessimism were equal in both sessions.

The stage now writes its DEF, extracts it with the open tool and rules that
sign-off runs (``flow/extract.tcl``, which fails on an unrouted layout), reads
the parasitics, then the constraints, then the parasitics again. On release
1.1's grade top, its reading of the 20 worst hold endpoints came within 0.3 ps
of sign-off's, on the low side, against 4.6 to 5.5 ps high before, so the
grade's 16 ps margin went back to 10 ps. The metal-only stage reads timing the
same way. The top's clock and hold reports read the parasitics first too, but
they and the hand-off views still use the router's extraction.

Hazard checks at a random start
-------------------------------

The grade's first top sign-off of release 1.2 failed ``gatesim`` on the
synthesized netlist from one of its three random starts, in every run, on the
check inside ``wt_store``::

  [3000] %Error: wt_store.sv:73: Assertion failed in dpu_tb.dut.u_u_tile3.u_wt_store: weight write and chunk read in one beat

The design's hazard checks arm at a reset and skip the state before it. From
random power-up values, the four registers between the reset synchronizer's
input and a tile's ``rst`` can pulse ``rst`` for up to three cycles before the
bench's reset arrives, and the check then armed with the top's state still
arbitrary. The checks of both levels now arm only once the reset has been held
for four cycles, which a real reset always is (16 cycles from the bench and 6
from the tile's unit bench). The synthesized netlists of both levels are the
same as before the change, byte for byte, so the layouts are unchanged. The
grade's top ``gatesim`` then passed 24 of 24, and ``make mutant-checks
mutant-rejects`` and the tile's unit bench still pass, so the checks that
settle mutants 5, 25, 101 and 103 still fire on their broken copies.

Builds
------

Both grades were built on 8 threads with the spares, REV and the corrected
post-route stage. The stages' own figures:

============== ============== ========= ========= ======== =========
Level          Stage          WNS at SS Hold at   Utiliz-  Overflow
                              (ps)      FF (ps)   ation
============== ============== ========= ========= ======== =========
dpu_tile       placement      0.0       n/a       52%
dpu_tile       clock tree     +38.3     +10.0
dpu_tile       routing        +23.8     +11.4              0
dpu_tile       post-route     +45.8     +2.4 to
                                        +10.0
dpu_tile       sign-off       +46.2     +10.1     53.3%
dpu_cluster    placement      -10.6     n/a
dpu_cluster    clock tree     +21.6     +5.9
dpu_cluster    routing        +25.2     -0.1               0
dpu_cluster    post-route     +35.5     +1.3 to
                                        +10.0
dpu_cluster    sign-off       +53.3     +9.7
dpu_tile-1g    placement      0.0       n/a       52%
dpu_tile-1g    clock tree     +31.3     +9.7
dpu_tile-1g    routing        +31.4     +10.0              0
dpu_tile-1g    post-route     +37.9     +8.0 to
                                        +10.1
dpu_tile-1g    sign-off       +37.9     +9.7      54.3%
dpu_cluster-1g placement      -57.8     n/a
dpu_cluster-1g clock tree     -65.6     +9.4
dpu_cluster-1g routing        +24.4     -2.0               0
dpu_cluster-1g post-route     +31.4     -2.3 to
                                        +10.0
dpu_cluster-1g sign-off       +65.4     +10.2
============== ============== ========= ========= ======== =========

Placement, clock tree and routing figures are the stages' own, on estimated or
global-route parasitics. Post-route figures are the stage's readings before
and after its repair, on the extraction that sign-off runs. The stage's hold
reading after repair is within 0.4 ps of sign-off's at every level. Its setup
reading is within 0.4 ps in the tiles, but 17.8 ps below sign-off's at the
850 MHz top and 34.0 ps below at the 1 GHz top. That errs on the safe side. At
850 MHz flat timing reads the same path (see below), and the cause was not
traced.

The top's setup at 850 MHz is +53.3 ps against +100.5 ps in release 1.0. Its
synthesis with REV met the clock by an estimated 5 ps where release 1.0's met
it by 10, and its slowest path lies in ``drain_norm``, not in the register
port, so the change comes from synthesis of a changed netlist, not from the
REV logic. The tile's setup at 850 MHz fell from +61.7 to +46.2 ps with the
spare flip-flops on its tree.

Spares
------

From ``make check-spares`` on each routed level:

============== ====== ===== ======== ======= ================ ===========
Level          Groups Cells Area     Share   Farthest logic   Tie pairs
                            (um2)    of      cell from a      abutting
                                     cells   group (um)
============== ====== ===== ======== ======= ================ ===========
dpu_tile       20     240   29.16    1.29%   32.2             n/a
dpu_cluster    18     216   26.24    1.26%   49.7             8 of 8
dpu_tile-1g    20     240   29.16    1.23%   32.8             n/a
dpu_cluster-1g 18     216   26.24    1.29%   30.7             8 of 8
============== ====== ===== ======== ======= ================ ===========

The share is of each level's logic cells, spares and hold buffers included and
fill, decap and taps left out. At the 850 MHz top the farthest logic cell is a
buffer 49.7 um from the nearest group. Where ``cfg_clk`` clocks at least a
quarter of the 25 registers nearest a group, the group has one flip-flop on
each of ``cfg_clk`` and ``clk``: two groups at the 850 MHz top and one at the
1 GHz top.

Hold buffers
------------

Counted in each routed layout (``hold*`` from the clock tree stage and
``eco_hold*`` from the post-route stage):

============== ================= ================= =================
Level          Release 1.0       Release 1.1       Release 1.2
============== ================= ================= =================
dpu_tile       1,809             1,895 (1 GHz)     2,037; 2,190 at
                                                   1 GHz
dpu_cluster    1,794             2,236 (1 GHz)     1,760; 1,564 at
                                                   1 GHz
============== ================= ================= =================

The grade's top needs 672 fewer than in release 1.1, because the post-route
stage no longer repairs to 16 ps against an optimistic reading. The tiles need
more, because the post-route stage now reads the tile's hold as sign-off does
(170 cells at 850 MHz, against 2 in release 1.0), and because the clock tree
stage added more. At the 850 MHz top, 969 of the 1,760 are on the link inputs
into ``u_op_rx``, and 717 of the grade's 1,564 (``make top-hold``), because the
links' minimum input delay is 0 at the mean clock arrival (R33, open).

Metal-only ECO and its rehearsal
--------------------------------

``eco/rev_metal_1.eco`` sets bit 0 of the metal revision. It releases both
outputs of the pair ``u_reg_port.u_metal_rev.g_bit[0]`` and swaps their nets,
so the high cell drives the bit and the low cell the high cell's former open
net, and both cells stay in the netlist. A first version connected only the
high cell. On a stand-in layout, sign-off's ``frozen`` figures then showed one
cell added and one removed, though neither moved, because a cell with no
connection drops out of the netlist that sign-off reads (the unconnected high
cell in the stand-in's base, and the low cell after the change).

``scripts/eco_plan.py`` checks the description against the base netlist and
refuses one that needs a cell that is not a spare. ``make check-eco-rejects``
shows four refusals::

  refused: line 4: _101_/Y is an output of INVx1_ASAP7_75t_L, which is neither a spare nor a metal-revision tie cell; driving the net from it needs a new cell
  refused: line 3: instance spare_g09_nand2_0 does not exist in the base netlist, and a metal-only change cannot add it
  refused: line 7: _102_/A is an input of a cell that is not a spare and was not released first
  refused: line 1: 'size' would add, move, resize or remove a cell; a metal-only change may only release pins and connect them

``flow/metal_eco.tcl`` reads the routed top, applies the plan, removes the
wires of the touched nets only, and routes them with the router's incremental
global and detailed routing. On a stand-in copy of release 1.1's top with a
tie pair and a spare group added, a spare NAND2 gating a status bit rerouted 4
nets in 25 s and left 18,482 other nets' wires unchanged, so the recipe that
holds other wires as special nets was not needed. The stage then fails on any
changed cell or fill, on router, antenna, slew or load violations, and on
negative slack, and ``scripts/eco_compare.py`` fails it if any untouched net's
pins or wires differ from the base.

``make eco-rehearsal`` on release 1.2's routed cluster at 850 MHz gave::

  cells added 0, removed 0, resized 0, moved 0
  fill cells changed 0
  nets touched 2, rerouted 1
  layers changed: M1, M2, VIA12
  untouched nets 18718: wiring changed 0, pins changed 0, missing 0, new 0
  detailed route took 3 s
  setup 35.5 ps at ss, hold 10.0 ps at ff
  max slew violations 0, max capacitance violations 0, antenna violations 0, router violations 0

Only the bit's net was routed again. The low cell's new net has one pin and no
wire. Sign-off of the result (``signoff/dpu_cluster-eco.toml``), whose design
file takes the changed package and whose bench runs expect metal revision 1,
gave ``frozen`` 5 of 5 with ``base_layers`` "0 changes", and the figures
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` 0 and
``nets_rerouted`` 1. ``equiv`` proved the layout equal to the synthesis of the
changed RTL (``make eco-synth``), ``rtl`` and the bench passed with metal
revision 1, and setup and hold were +53.3 ps at SS and +9.7 ps at FF, as in the
base. The gate-level REV run on the changed netlist read::

  ID after reset: address 6 reads 50445055
  REV after reset: address 7 reads 00000101
  REV after a register-port reset: address 7 reads 00000101
  ID after a register-port reset: address 6 reads 50445055
  REV PASS

The rehearsal is a record and not a release.

Release run
-----------

A fresh clone of ``88bf433`` was built from empty on 8 threads, both grades.
Every final DEF equalled the working build's line for line. The clone was
updated to ``284773f``, which adds the figures recorded from the working build
and the integration notes generated from it, and ``make signoff`` and ``make
signoff GRADE=1g`` ran there. The first ``make signoff`` passed sign-off at
both levels and every project check and the hand-off, and failed only the
notes check, because release 1.0's comparison took the grade's notes folder
for a stale file (``Only in doc/integration: 1g``). Commit ``e049b29`` leaves
that folder out, and ``make signoff`` was run again in full in the same
clone, beside ``make signoff GRADE=1g``. Both ended with exit 0::

  signoff run signoff/dpu_tile.toml --release --out build/signoff/dpu_tile
  SIGNOFF PASS dpu_tile: 30 passed; not applicable: antenna, rebuilt, levels, faults
  signoff run signoff/dpu_cluster.toml --release --out build/signoff_top
  SIGNOFF PASS dpu_cluster: 31 passed; not applicable: antenna, rebuilt, faults
  targets: core 81.22 x 160.38 um, aspect 1:1.97, utilization 53.3%
  slvt: all levels: 92521 cells, SLVT 1.1%
  ir_sum: VDD: 0.345 + 1.145 = 1.490% (at most 2%)
  ir_sum: VSS: 0.354 + 1.396 = 1.750% (at most 2%)
  20 groups, 240 cells, 29.16 um2, 1.29% of 18560 logic cells, farthest logic cell 32.20 um from a group centre (clkbuf_0__03630_)
  18 groups, 216 cells, 26.24 um2, 1.26% of 17105 logic cells, farthest logic cell 49.66 um from a group centre (rebuffer207)
  release_abstract: PASS: the same as release 1.0
  integration notes in doc/integration match the build

  signoff run signoff/dpu_tile-1g.toml --release --out build/signoff/dpu_tile-1g
  SIGNOFF PASS dpu_tile-1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
  signoff run signoff/dpu_cluster-1g.toml --release --out build/signoff_top-1g
  SIGNOFF PASS dpu_cluster-1g: 31 passed; not applicable: antenna, rebuilt, faults
  targets: utilization 54.3% inside release 1.0's outline, recorded for the grade
  slvt: all levels: 96040 cells, SLVT 3.5%
  ir_sum: VDD: 0.408 + 0.659 = 1.067% (at most 2%)
  ir_sum: VSS: 0.417 + 0.948 = 1.365% (at most 2%)
  ir_scaled: VDD: 0.479 + 0.775 = 1.255% (at most 2%)
  ir_scaled: VSS: 0.491 + 1.117 = 1.608% (at most 2%)
  release_abstract: PASS: the same as release 1.0
  handoff_manifest: build/handoff-1g/dpu_cluster/MANIFEST, 17 files, 175948967 bytes
  integration notes in doc/integration/1g match the build

``record`` passed at all four levels. The hand-off of release 1.2 at 850 MHz
was written and checked in the first run and was up to date in the second.

In the same clone, ``make eco-rehearsal`` reproduced the stage's report above
line for line and ended::

  SIGNOFF PASS dpu_cluster-eco: 31 passed; not applicable: antenna, rebuilt, faults
  REV after reset: address 7 reads 00000101
  REV PASS

with ``frozen`` giving ``base_layers``, ``ports``, ``pins``, ``pin_order`` and
``outline`` "0 changes" and ``nets_rerouted`` 1. ``make flat-timing`` passed at
SS, TT and FF for both grades::

  flat SS setup: wns +35.5 ps, tns 0.0 ps; sign-off top +53.3 ps, tile +46.2 ps
  flat FF hold: wns +10.0 ps, tns 0.0 ps; sign-off top +9.7 ps, tile +10.1 ps
  flat SS setup: wns +33.7 ps, tns 0.0 ps; sign-off top +65.4 ps, tile +37.9 ps
  flat FF hold: wns +10.1 ps, tns 0.0 ps; sign-off top +10.2 ps, tile +9.7 ps

Flat setup at 850 MHz is +35.5 ps on a path inside the top's ``drain_norm``
(``g_lane[0].msb1[0]`` to ``quantum2[11]``), which the post-route stage also
read at +35.5 ps, while sign-off reads the top's worst setup at +53.3 ps. The
flow's sessions err on the safe side there, and the cause of the 17.8 ps was
not traced. ``make gate-sims`` shifted every
chain of both netlists, found no unknown control output after reset, read REV
as 0000_0100 from the release's top, and failed on each bad netlist as it
must.

CI (``.ci/run`` with an empty ``HOME``) passed 22 of 22 steps in a fresh clone
of ``04540c5``, in 1,052 s from start to end including the package
installation, on the machine with nothing else running. The slowest steps were
the top's function checks (270 s), the mutant survivors' checks (133 s), the
grade's tile flow and the top's early sign-off (122 s each) and the tile's
function checks (111 s).

The routed cluster at 850 MHz, with the spare groups and the tie pairs, from
the working build whose layout equals this run's:

.. figure:: ../doc/figures/dpu_cluster_routed.png
   :width: 480
   :alt: routed cluster of release 1.2

   Drawn by ``make top-routed-picture``.

Not run
-------

- No tile ECO was tried; the metal-only stage has run on the top only.
- The stage was proven to leave other wires alone on this rehearsal (one net)
  and on a stand-in with four nets. A larger ECO may make the router move
  neighbours, which the stage then refuses, and the recipe that holds other
  wires as special nets is not built.
- The hand-off views, the top's clock and hold reports and flat timing still
  use the router's extraction.
- The top's setup reading in the flow's sessions is 17.8 ps (850 MHz) and
  34.0 ps (1 GHz) below sign-off's, and the cause was not traced.
- The drop at the 1 GHz macro figures is bounded, not solved, and the tile's
  bound on VSS is 0.491% against 0.5%.
