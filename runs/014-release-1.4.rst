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
of capture registers to a later tap, and the layout's hold buffers after the
tree rose from 481 to 740, with 28 more after routing, within the target of
800.
