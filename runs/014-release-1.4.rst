Release 1.4: power and area recovery
====================================

Release 1.4 takes base revision 2 (run record 013) and removes area and power
that served margins of the layout rather than the function, by the plan in the
specification's section "Power and area recovery". The bench stays as it was
locked, REV reads 32'h0000_0200, and the floorplans, pins and macro places of
both levels are release 1.2's. Every lever below was judged after the tree and
its repair or at global route before it went into a full build. Trials ran on
copies of base revision 2's stages, most of them on 4 threads, so their layouts
differ in detail from the builds on 8 threads that the release signs off.

Layout timer
------------

On base revision 2's top at 850 MHz the global-route repair inserted 2,561
buffers on 2,498 nets, though only 30 nets broke a slew limit::

  [INFO RSZ-9972] Found 2040 net(s) into or over blocks that need sharper edges.
  [INFO RSZ-0038] Inserted 2561 buffers in 2498 nets.

The router buffers nets over the tiles against their neighbours' switching,
which sign-off does not time. With that buffering off and a gate's inputs timed
one by one, as in sign-off, from placement on:

================================ ============== ===============
Top, 850 MHz, base 2's stages    as in base 2   layout timer
================================ ============== ===============
global-route repair buffers      2,561          96
setup after the tree (router)    +26.3 ps       +47.2 ps
setup at global route (router)   +26.1 ps       +45.9 ps
hold buffers after the tree      1,294          1,170
================================ ============== ===============

At the tile the same settings moved setup after the tree from +38.3 to
+42.9 ps and changed no area. The router's ``-placed`` aim gave the same
repair as the settings alone, so it is not used. Its ``clock_power`` part,
which draws registers together along their clock, gave the 850 MHz tile
8.330 mW against 8.333 mW and is not used either.

Tile hold buffers
-----------------

The hold report counted each buffer once, by the paths it serves. On base
revision 2's placement:

======================== ========== ======== ======== ========== ======== ========
Tile hold buffers        850 base 2 round 1  round 2  1 GHz      round 1  round 2
                                                      base 2
======================== ========== ======== ======== ========== ======== ========
macro inputs             1,210      311      220      1,018      341      267
scan                     312        291      118      327        338      162
input ports              504        85       1        787        518      415
others                   11         3        0        58         64       3
total                    2,037      690      339      2,190      1,261    847
sign-off setup (SS)      +46.2      +71.6    +71.0    +37.9      +50.4    +50.4
sign-off hold (FF)       +10.1      +7.9     +5.2     +9.7       +6.2     +5.0
======================== ========== ======== ======== ========== ======== ========

Round 1 clocked the memories early, derived the input delays and repaired to
5 ps. Its 1 GHz tile still missed the target: the route stage added 500 hold
buffers for 5 ends below the margin, because the repair pads ends that already
meet it::

  [INFO RSZ-0046] Found 5 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 500 hold buffers.

Round 2 has the route stage mend only the misses. At global route on base
revision 2's 1 GHz tile, 268 ends lay between 5 and 10 ps before repair, 4
after the old repair with 500 buffers, and 263 after the new one with 10.

With the layout timer's placement, the tree took another shape, and a tap one
level below the root put the accumulator memories 24 ps after their writing
registers at FF (``launched at 128.5 ps, captured at 152.8 ps``), with 1,309
buffers at their inputs. The second level serves both grades (408 and 748
buffers in all).

Top hold buffers
----------------

================================== ========== ========= ========= ======== ======== ========
Top hold buffers                   850 base 2 round 1   round 2   1 GHz    round 1  round 2
                                                                  base 2
================================== ========== ========= ========= ======== ======== ========
final count                        1,592      958       178       1,352    517      421
sign-off setup (SS)                +96.3      +102.4    +113.6    +69.0    +58.7    +36.5
sign-off hold (FF)                 +10.0      +3.1      +4.9      +10.0    +2.3     +4.9
port skew at SS (bound)            11.0       49.1      45.2      8.2      36.3     36.1
                                   (58.8)     (58.8)    (58.8)    (50)     (50)     (50)
================================== ========== ========= ========= ======== ======== ========

Round 1 moved every link capture register, and the memories that they write,
one tree level up. Levels differ by 15 to 60 ps between branches, so one group
was only 9 ps ahead, the memories of ``act_buf`` ended behind their writers,
and the result registers moved without need, which made their scan successors
short of hold. Round 2 moves only the registers whose port hold needs it, has
the timer pick each tap toward a lead of 25 ps (22 ps at 1 GHz) at FF within
sign-off's port skew bound less 4 ps at SS, and moves every buffer memory 30 ps
ahead of its writers. A first version with a lead of 30 ps and no bound failed
sign-off's port skew at 850 MHz (69.1 against 58.8 ps).

Both rounds ran on base revision 2's tile views and RTL. On the release's RTL,
whose new clock gates changed the tree, round 2's grouping put each link
entry's clock gate and plain capture registers on one branch. The gate's
registers sit a gate and a subtree below its pin, so the branch spread them
over 48 ps (``172.3 to 220.5 ps from 197.6 to 205.0 ps``), and the top took
1,039 and 2,309 hold buffers. Each gate now takes a branch of its own, and
after the tree the counts were 233 and 339.

Area and power trials
---------------------

Ties. Placement's repair gave every constant load its own tie, 384 on the
accumulator memories' write masks and 108 on constant scan registers. Merged
after the tree's repair, the tile keeps 52 (850 MHz) and 54 (1 GHz). Merged at
placement, the tree's repair took another course with 279 SLVT cells instead
of 115, and routed setup fell to +26.8 ps, so the merge stays behind the tree.

Downsizing. The router's own power recovery resized nothing. A pass that sized
cells down by slack after the tree saved 9 to 22 um2 a level, but the route
stage's sizing then moved 700 to 1,000 cells, and the tile's sign-off power
moved by +0.6% (850 MHz) and -0.3% (1 GHz). It is not used. Its first version
also shrank the tile's clock buffers and cut clock power from 1.338 to
1.223 mW, which led to the mixed clock tree below.

Clock tree. With BUFx6f, BUFx8 and BUFx10 allowed beside BUFx12, the 850 MHz
tile's tree used 62, 26, 41 and 9 of them, clock power fell from 1.388 to
1.250 mW and standard-cell power from 8.333 to 8.183 mW, with setup +56.0 ps
after routing and 588 hold buffers.

Clock gating and the weight half. On ``workload`` 1,834 registers of the top
are clocked in every cycle while their outputs change in fewer than 5% of
them. Ten gates now cover 1,467 of them, and the normalizer asserts that no
sum is in its pipeline while its clock is off (``make mutant-guard-pipe-rejects``
shows a copy that shuts the gate a cycle early failing it). The broadcast's
row registers stay ungated, because their enable would be on in 95% of the
cycles. The upper 128 bits of a beat carry only weights, but the broadcast
took the link's data there with every activation beat, and the bits toggled in
about a quarter of the cycles (``bc_data[200]`` at 2.0e8 transitions per second
against 4.1e8 for ``bc_data[0]``). The upper halves are now clocked only with a
weight write. Sign-off's function runs pass at both levels with the new RTL:

================= ====== ======= ======== ===========================
Configuration     Design Bench   Coverage Mutants
================= ====== ======= ======== ===========================
``dpu_tile``      pass   15/15   pass     pass
``dpu_cluster``   pass   16/16   pass     pass (1,032 s)
================= ====== ======= ======== ===========================

On the 850 MHz tile with all levers, standard-cell power came to 7.721 mW
(8.553 at base revision 2): clock 1.180, registers 3.225 and logic 3.315 mW.
The 1 GHz tile came to 9.401 mW (10.415).

Top setup repair
----------------

The 1,785 setup repair cells of the 850 MHz top come from the timing-driven
placer's own repair, run at about 0.3 overflow on wires about twice their final
length: 612 on the tiles' ``dr_data`` into the drain logic, 362 into the
broadcast registers, 258 on ``head_data``, and the rest logic to logic and
``scan_en``. Placement without that repair took 1,468 repair buffers, 658 hold
buffers and 4,736 threshold swaps later, and a lower overflow threshold added
cells, so nothing was changed. The router offers no range of layers per net
other than a non-default rule, and the upper layers for the long nets to the
tiles were not tried.

Static drop at the first release build
--------------------------------------

Fresh clones of ``41c7599`` were built from empty on 8 threads, one for each
grade, and ``make signoff`` ran in each with ``--record``. Sign-off passed at
all four levels, and the notes check failed as expected, but at 1 GHz ``make
check-ir-scaled`` failed::

  ir_scaled: dpu_tile VDD: sign-off 0.426% (2.980 mV), at the scaled macro power at most 0.501% (limit 0.5%)
  ir_scaled: dpu_tile VSS: sign-off 0.437% (3.060 mV), at the scaled macro power at most 0.514% (limit 0.5%)

Sign-off charges the memories at the 850 MHz figures, and the check bounds the
drop at the grade's. Both of the tile's worst points were at
``clkbuf_0__03647_`` (21.438, 43.47), the BUFx12 root of weight memory 0's
gated clock, 17.2 uW, at the west end of a row beside the memory's halo. The
first M5 strap of that row is at x = 24.06 um, since the core grid's straps
stop at the halos, so the rails there are fed from one side only. Along the row
the VSS drop fell from 3.06 mV at the buffer to 1.31 mV 2.5 um further east.
Away from the macros' clock cells the tile's worst drop was 0.25% at both
grades. At 850 MHz the worst point was weight memory 1's clock gate at
(17.66, 88.29), on a stretch fed only from the same strap, at 0.425% (VDD),
inside the limit.

The tree stage now moves each clock cell whose centre stands more than 0.5 um
outside the outermost straps of its row onto them (``flow/clock_rails.tcl``).
Straps over a macro and its halo feed only the macro's bars and do not count;
the first version counted them and left the root buffer of weight memory 1 at
its rail end. Two placements of the move were tried on 4 threads:

=================================== =============== ===============
Trial, 4 threads                    after the tree  before the tree
                                    and again       stage's
                                    before the      legalization
                                    legalization    only
=================================== =============== ===============
clock cells moved, 850 / 1 GHz      9 / 9           9 / 9
tile drop at 1 GHz (VDD / VSS)      0.23% / 0.25%   see below
tile setup, post-route stage, 850   +75.5 ps        +55.2 ps
tile setup, post-route stage, 1 GHz +25.6 ps        +43.4 ps
tile hold buffers, 850 / 1 GHz                      642 / 673
top hold buffers, 850 / 1 GHz       66 / 575        546 / 481
=================================== =============== ===============

Moved before the repair, the cells changed what the repair built, and the
1 GHz tile read 18 ps less setup, on ``u_mul`` to ``u_align_csa`` in column 1,
than a first trial that moved 4 cells once after the tree (+43.1 ps) and than
the release build without the move (+46.8 ps on 8 threads). Moved once, after the
repair, the tile kept its setup, so that version is the flow's. The top is
resynthesized on every change of the tile's views, and its layout moved
widely with them: the 1 GHz top's post-route stage read +11.0 ps for the
second version, where the timing report on sign-off's extraction read
+52.7 ps, on the output budget of ``scan_out[8]``. The stage's own timer still
reads output budgets low (R35).

Port skew at the second release build
-------------------------------------

Fresh clones of ``95bda6d``, with the clock cells moved, were built from empty
on 8 threads. Their layouts equal the 4-thread trials above figure for figure.
Both tiles passed sign-off, and the 1 GHz tile's drop fell to 0.236% (VDD) and
0.246% (VSS), at ``u_cg_data1`` and a leaf buffer away from the rail ends. The
850 MHz top failed sign-off's clock check::

  fail port_skew/func/SS/clk: 0.061608 ns (at most 0.0588), u_op_rx.data1[104]$_DFF_P_/CLK at 0.2815, mean 0.3432; 144 of 650 port registers over

The tree stage had picked the tap of that group's early branch at an estimated
290.4 ps at SS, 2.4 ps above its floor of 288.0 ps (the bound less 4 ps below
an estimated mean of 342.8 ps). The mean came out within 0.4 ps, but the
branch 8.9 ps earlier than estimated. A trial on base revision 2's stages had
seen 2.3 ps. The branch now keeps 14 ps inside the bound at both grades, that
error and 4 ps more, rounded up. On the same tile views:

================================= =============== ===============
Top, floor 14 ps inside the bound 850 MHz         1 GHz
================================= =============== ===============
estimated branch at SS (floor)    300.0 (298.0)   348.3 (346.2)
                                  ps              ps
sign-off port skew at SS (bound)  39.9 (58.8) ps  see below
hold buffers after the tree       569             740
post-route stage, setup / hold    +124.1 / +4.2   +43.8 / +4.1
                                  ps              ps
================================= =============== ===============

At 850 MHz the branch came out 6.8 ps later than estimated, so the estimate's
error runs both ways. At 1 GHz the 14 ps floor moved one of the two branches
of capture registers to a later tap, and the hold buffers after the tree rose
from 481 to 740. The route stage then read the link inputs' hold down to
-26.2 ps at global route and padded 565 of them until its buffer limit::

  [INFO RSZ-0046] Found 505 endpoints with hold violations.
  [WARNING RSZ-0066] Unable to repair all hold violations.
  [INFO RSZ-0032] Inserted 552 hold buffers.

The post-route stage, on sign-off's extraction, then read -1.0 ps and added
28. The layout held 1,335 hold buffers by ``make baseline-figures``, against
the target of 800. The 1 GHz grade therefore keeps 4 ps: its build with 4 ps
passed sign-off's port skew check at 45.5 ps of 50.
Both grades run the check on every build.

Flat timing and the port budgets
--------------------------------

On the 850 MHz top with the 14 ps floor, ``make flat-timing`` failed at TT and
FF (hold -2.7 and -8.7 ps), on the link inputs into ``u_op_rx``, where the
top's own session in the same timer and sign-off read +5.0 and +4.2 ps::

  flat FF hold: wns -8.7 ps, tns -894.7 ps; sign-off top +4.2 ps, tile +6.2 ps
  flat FF hold into tiles: wns +52.0 ps, tns 0.0 ps, 0 failing

The constraints set the link budgets against the register that sign-off's
helper finds nearest the mean clock arrival. In the flat design that mean
runs over the tiles' registers as well, and the helper took
``u_op_rx.data1[151]`` at FF, 13.8 ps earlier than the top's own pick
``u_res_buf.skid_data[9]``, and a tile register (``u_tile0/u_acc_store.read_q[124]``)
at SS. The flat figures of the top's port paths thus followed the tiles'
insertion delay rather than the specification's budgets (R54). The top's
session now hands its reference registers to the flat session at each corner
and in the shift mode. On the same layouts the flat hold at FF read +4.2 ps in
both modes, equal to the top's. The bad case of ``make flat-timing-rejects``,
u_tile2's clock port net at five times its RC, no longer failed, because the
tile's root buffer now stands at its clock pin; it scales u_tile2's whole tree
now and fails with -269.0 ps into the tiles, and a flat session without the
top's references fails as well.

The 1 GHz shift-mode bound
--------------------------

Base revision 2's 1 GHz top met the register port's bound in the shift mode
(``set_max_delay 1000`` from ``cfg_clk`` to ``clk``) by +236.6 ps, on
``addr_held[2]`` to ``job_seq.row[5]``. On release 1.4's 1 GHz layout ``make
shift-paths GRADE=1g`` reads +352.9 ps, on ``addr_held[2]`` through the read
address decode (nine cells, 619.7 ps at SS) to ``reg_port.read_hold[7]``. The
worst path into the sequencer's row counter, read in a session of the open
timer on the same sign-off layout, parasitics and shift constraints, ends at
``job_seq.row[1]`` with +392.4 ps (573.0 ps). At 850 MHz the bound reads
+357.4 ps, on ``addr_held[2]`` to ``job_seq.wr_beat[8]``.

Against base revision 2
-----------------------

``make baseline-figures`` and ``make recovery-figures`` on the release
layouts and sign-off runs (``doc/baseline/recovery.rst`` and
``doc/baseline/1g/recovery.rst`` hold the full tables); cells by class, base
revision 2 / release 1.4:

======================================  =================  =================  =================  =================
Cells, base 2 / 1.4                     tile 850           top 850            tile 1 GHz         top 1 GHz
======================================  =================  =================  =================  =================
spare cells (spare_g*)                  240 / 240          216 / 254          240 / 240          216 / 254
tie cells (TIEHI, TIELO)                492 / 53           17 / 17            492 / 53           17 / 18
clock gates (ICG)                       27 / 29            13 / 27            27 / 29            13 / 27
clock tree buffers and inverters        145 / 153          192 / 192          113 / 170          141 / 195
hold buffers                            2,037 / 642        1,592 / 570        2,190 / 681        1,352 / 510
registers                               2,985 / 2,985      3,622 / 3,626      2,985 / 2,985      3,622 / 3,626
input port buffers                      287 / 287          448 / 453          287 / 287          449 / 453
setup repair buffers and rebuilt logic  917 / 754          1,785 / 2,693      1,102 / 754        1,781 / 2,490
slew and load repair buffers            1 / 0              2,667 / 138        0 / 0              2,403 / 274
logic resized in layout                 1,195 / 1,915      867 / 625          7,142 / 7,356      1,987 / 1,359
logic as synthesized                    10,474 / 9,807     5,993 / 5,811      5,181 / 5,294      4,511 / 5,308
total                                   18,800 / 16,865    17,412 / 14,406    19,759 / 17,849    16,492 / 14,514
======================================  =================  =================  =================  =================

==========================  ======================  ======================  ======================  ======================
Base 2 / 1.4                tile 850                top 850                 tile 1 GHz              top 1 GHz
==========================  ======================  ======================  ======================  ======================
area (um2)                  2,676.7 / 2,533.1       2,565.2 / 2,280.6       2,802.0 / 2,639.2       2,507.1 / 2,315.2
clock network (mW)          1.339 / 1.180 (-11.9%)  1.818 / 1.168 (-35.8%)  1.528 / 1.408 (-7.8%)   1.899 / 1.376 (-27.5%)
registers (mW)              3.517 / 3.225 (-8.3%)   3.743 / 1.836 (-50.9%)  4.213 / 3.793 (-10.0%)  4.451 / 2.183 (-51.0%)
combinational logic (mW)    3.697 / 3.314 (-10.4%)  2.804 / 2.448 (-12.7%)  4.675 / 4.201 (-10.1%)  3.183 / 2.660 (-16.4%)
standard cells (mW)         8.553 / 7.720           8.365 / 5.452           10.415 / 9.402          9.532 / 6.219
==========================  ======================  ======================  ======================  ======================

``make recovery-check`` passed in both grades: cluster standard-cell power
36.33 mW (850 MHz, target 38.32) and 43.83 mW (1 GHz, 46.07), area 12,413 and
12,872 um2 (12,608 and 13,029), hold buffers 642 and 681 a tile and 570 and
510 at the top. The setup repair at the top grew by 908 and 709 cells. At
global route the router's timer read a few endpoints failing, where sign-off
later read the top at +124.1 and +52.7 ps: 3 endpoints from -49.7 ps on
``u_bcast.g_tile[3].data_q[93]`` at 850 MHz, where the repair resized 564
cells, and 2 from -31.2 ps on ``u_tile3/scan_in[0]`` at 1 GHz, where it
resized 934 cells and inserted 203 buffers. How much of the growth comes from
those repairs was not traced. The flat timing of that output budget, +14.0 ps at
1 GHz, is the one target missed.

Release runs
------------

The figures and notes were recorded from the builds above: the tiles from the
fresh clones of ``95bda6d`` (``make signoff --record``), the 850 MHz top with
the 14 ps floor and the 1 GHz top with 4 ps from sign-off runs with
``--record`` on those builds, and the notes by ``make integration-notes`` in
the same folders. The 1 GHz top rebuilt after ``2b419f5`` equals the build of
``95bda6d`` line for line, and a rebuild of it on 8 threads equals the one on
4 threads.

Fresh clones were then built from empty on 8 threads: ``0a5f4af`` for
850 MHz and ``88e67e7`` for 1 GHz. Their final DEFs equal those of the
recording builds line for line. ``make signoff`` exited 0 after 3,936 s at
850 MHz, and ``make signoff GRADE=1g`` after 3,485 s at 1 GHz, with SIGNOFF
PASS and the release bars at all four levels, ``record`` within tolerance,
every project check, the hand-off, the notes check, flat timing at SS, TT and
FF and in the shift mode, the gate-level runs and the shift paths.
``signoff/pending`` was empty in both. The sign-off lines of the 850 MHz
run::

  figures: bench_pass_cycles=32813 synth_cells=14792 die_area_um2=14088 core_area_um2=13025 cell_area_um2=2533.1 wire_length_um=1.4942e+05 power_mw=41.929 period_ns=1.176 setup_slack_ns=0.055214 hold_slack_ns=0.006244 timed_endpoints=13702 exceptions=4 excepted_endpoints=0
  SIGNOFF PASS dpu_tile: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  figures: bench_pass_cycles=32813 synth_cells=10133 die_area_um2=93014 core_area_um2=26675 cell_area_um2=2280.6 wire_length_um=2.649e+05 power_mw=197.3 period_ns=1.176 setup_slack_ns=0.12412 hold_slack_ns=0.00424 timed_endpoints=18060 exceptions=16 excepted_endpoints=698 max_delays_ns=1.176
  SIGNOFF PASS dpu_cluster: 30 passed; not applicable: lock, antenna, rebuilt, faults

and of the 1 GHz run::

  figures: bench_pass_cycles=32812 synth_cells=15892 die_area_um2=14088 core_area_um2=13025 cell_area_um2=2639.2 wire_length_um=1.5338e+05 power_mw=43.665 period_ns=1 setup_slack_ns=0.043437 hold_slack_ns=0.004341 timed_endpoints=13702 exceptions=4 excepted_endpoints=0
  SIGNOFF PASS dpu_tile-1g: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  figures: bench_pass_cycles=32812 synth_cells=10406 die_area_um2=93014 core_area_um2=26675 cell_area_um2=2315.2 wire_length_um=2.5897e+05 power_mw=205.04 period_ns=1 setup_slack_ns=0.052748 hold_slack_ns=0.004006 timed_endpoints=18060 exceptions=16 excepted_endpoints=698 max_delays_ns=1
  SIGNOFF PASS dpu_cluster-1g: 30 passed; not applicable: lock, antenna, rebuilt, faults

The 1 GHz flat timing read setup +14.0 ps at SS, on the output budget of
``scan_out[8]`` (R35), and hold +4.0 ps at FF. That setup misses the target
of +25 ps and stands in ``signoff/pending`` as a row of the project's own,
added after the release runs.

In the 850 MHz release clone ``make check-eco-slack-rejects`` saw the
metal-only stage refuse the slack case, the core clock at 1000 ps, at setup
-51.9 ps (-23.7 ps on the first release build's top).
CI passed 23 of 23 steps in 1,144 s in a fresh clone of ``69b2ce3`` and in
759 s in one of ``4bdc31a``, both while release runs were going on, and in
467 s in one of ``401e7ea``.
