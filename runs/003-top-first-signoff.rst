Sign-off of the routed cluster
==============================

The cluster was taken from its placed database through the clock tree,
routing on M2 to M7, fill and extraction to GDS with the routed tile merged
into each of its four instances (``make top-cts top-route top-finish top-gds
top-views``), and the whole sign-off was run on it (``signoff run
signoff/dpu_cluster.toml --out build/signoff_top --record``). The tile's own
run, which the check ``levels`` reads, was made beforehand on the same GDS in
its default place (``--out build/signoff/dpu_tile``) and passed. The first run
of the top failed two checks, both on causes outside the layout. After the
shift constraints and the tile's assertions were mended, the tile and the top
were rebuilt with the same layouts, the tile passed again, and the final run
(``--out build/signoff_top_final3 --record``) gave SIGNOFF PASS.

Clock tree
----------

Every top-to-tile path runs from register to register, so the tiles' registers
must be clocked with the top's. The tile views carry the tile's own tree delay
as ``max_clock_tree_path`` and ``min_clock_tree_path`` on ``clk``, and the
tree builder balances each tile's ``clk`` pin against that delay. The pin is
therefore reached early by the tile's tree, without any setting beyond the
tile views at each corner. Before this, every stage read the tile's slow view
at the fast corner as well, so the flow now reads a macro's corner view where
one lies beside its slow view (``dpu_tile_ff.lib``).

``make top-clocks`` compares the arrival at each tile's ``clk`` pin plus the
tile's tree delay from its view with the mean arrival at the top's registers,
on each corner's extracted parasitics. The last column adds the tile's mean
register arrival from its own sign-off run (177.9, 129.8 and 103.5 ps) in
place of the view's figure.

====== ============== ============== =========== =============== ===============
Corner Top registers  Tile clk pins  Tile tree   Tile registers  Tile registers
       (mean, ps)     (ps)           (view, ps)  against top     with run's mean
                                                 (view, ps)      (ps)
====== ============== ============== =========== =============== ===============
SS     341.8          168.6 to 173.2 161.2       -12.0 to -7.5   +4.7 to +9.3
TT     250.5          121.4 to 126.4 119.5       -9.7 to -4.7    +0.7 to +5.7
FF     199.5          95.1 to 100.4  96.7        -7.7 to -2.5    -0.9 to +4.4
====== ============== ============== =========== =============== ===============

Both lie within the 30 ps of residual skew that the specification budgets. The
price is a deep tree at the top: its registers are clocked 348, 255 and 204 ps
after the clock port at SS, TT and FF in sign-off, because the tiles' pins can
be reached no sooner than about 170 ps at SS. Register skew is 26.5 ps and the
skew at port registers 11.4 ps.

Hold repair inserted 1,137 buffers after the tree and 566 more at global
routing, 1,703 in all. None of them drives a tile input: the 1,156 tile inputs
are driven by registers and the repair's load and rebuffer cells only, against
the budget of one hold buffer for every ten top-to-tile wires. Most of the
hold buffers sit on the operand link's inputs into ``op_rx`` (about 530),
whose minimum input delay of 0 counts from the tree's mean arrival, and on the
inputs of the buffer macros (about 430), which need 50 ps of hold.

Routing
-------

Global routing left no overflow on any layer (5.6% of the resources used, M7
0.8%), and the router closed with no marker after its third pass. The
repair at global routing added 2,046 buffers on the long broadcast and drain
nets between the strip and the tiles' south edges.

Power grid
----------

The power analysis is fed where the M9 straps pass under the bump pads. The
pads of both rails are 16 um wide on 40 um square arrays, each offset by half
a pitch from the other and centred on the die, which gives 60 pads a rail,
each over three straps of its own rail. With a single point on each strap at
the pad's centre the drop was 1.54% (VDD) and 1.56% (VSS), over the top's 1.5%.
That point is one 1.2 um square of M9, so all of a strap's current crowded
into it. A pad touches each strap along the whole 14.8 um that lies under it,
and five points spread over that length read 1.32% and 1.36%. The worst point
stays at the tiles' M6 supply pins, where each tile's 42.48 mW enters.

::

  fail drop/VDD: 1.5434 % (at most 1.5), 10.8 mV at u_tile1 (150.984, 161.547)
  fail drop/VSS: 1.5624 % (at most 1.5), 10.9 mV at u_tile2 (250.344, 161.163)
  pass drop/VDD: 1.3181 % (at most 1.5), 9.23 mV at u_tile1 (150.984, 161.547)
  pass drop/VSS: 1.364 % (at most 1.5), 9.55 mV at u_tile2 (250.344, 161.163)

A run of ``ir`` alone had read 0.48% and 0.61% with the five points. The
tile's own run was being written again at that time, so that run left the
tiles' power out, and its figures do not stand. With the tile's 0.46% the two
levels drop 1.82% on VDD, within the 2% of the specification.

Each tile counts with the 42.48 mW of its own run, and the top's macros read
Liberty copies without internal power, so the cluster takes 202.5 mW on the
workload, 194.1 mW of it in macros and tiles.

Sign-off
--------

The first run failed these checks::

  FAIL  slack        36 of 42 items passed
        fail setup/shift/SS: -4.7301 ns (at least 0), rst_n to u_bcast.tile_bc_chunk[18]$_SDFF_PP0_/D; 675 of 8842 endpoints miss
        fail recovery/shift/SS: -4.2316 ns (at least 0), rst_n to u_rst_core.stage2$_DFF_PN0_/RESETN; 6 of 6 endpoints miss
  FAIL  gatesim      0 of 20 items passed
        fail synth/test=workload: fails from seed2, seed3, ones: %Error: wt_store.sv:59: Assertion failed in dpu_tb.dut.u_u_tile2.u_wt_store: weight write and chunk read in one beat

In the shift mode both resets get the 5 ns input delay that the specification
sets for every port, and also the 1.176 ns ``set_max_delay`` that bounds them
in the functional mode, so no layout could meet that bound. Dropping the bound
alone was tried and left 35 setup endpoints (``cfg_rst_n`` into the core side
of the register port, under the 1.176 ns bound between the clocks) and four
removal misses of 19 to 26 ps at the reset synchronizers, whose hold was never
repaired because the layout runs on the functional constraints. That change
was not kept.

The gate-level runs failed at 1 ns, before any reset had acted. They start the
netlist's registers and the tile's RTL (including its registered reset) at
random, so a tile can be out of reset while the top's random registers raise a
weight write and a chunk read together, which the assertion in ``wt_store``
rejects. The RTL runs passed, and the same runs failed on the synthesized
netlist, so the layout was not the cause.

In the same run the deck found no marker in a judged rule on 214 of the die's
1,066 windows, and the check ``levels`` found the tile's passing run on the
same GDS::

  PASS  drc          3 of 3 items passed, 720 s
        note: 158362 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF FAIL dpu_cluster (not signed off): 27 passed; failed: gatesim, slack

Both misses stood in the pending list with their figures until they were
mended outside the layout. The shift constraints now hold both resets
inactive by case analysis, since the tester keeps them so through a shift. The
tile's hazard checks are armed by the first reset and disarmed through a scan
shift, which scrambles the registers that drive the tile in the core-reset run
(the last run to fail, on the final netlist alone, at 15.958 us). Synthesis
drops the flag, so both levels were rebuilt with the same netlists and
layouts. The final run::

  PASS  slack        39 of 39 items passed
  PASS  gatesim      20 of 20 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  levels       1 of 1 items passed
  SIGNOFF PASS dpu_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``crossings`` first failed on 1,479 unlisted crossings, and ``structure`` on
the unread ``cfg_wdata[31:8]``. Both now pass with the crossings listed by
scheme (reset, synchronizer, qualified capture, and the test bypass of the
reset synchronizers) and the unread bits allowed.

=========================== ============ ============ ============
Figure (final run)          SS           TT           FF
=========================== ============ ============ ============
Setup slack, func           +151.9 ps    +317.1 ps    +389.5 ps
Hold slack, func            +29.1 ps     +15.2 ps     +6.6 ps
Setup slack, shift          +468.7 ps    +691.6 ps    +809.7 ps
Mean clock arrival, clk     347.6 ps     255.2 ps     203.8 ps
Port register skew, clk     11.4 ps      10.7 ps      10.3 ps
=========================== ============ ============ ============

No path fails at any corner in either mode, so every TNS is 0. In the first
run the shift mode missed setup by 4,730 ps at SS on 675 endpoints (3,082 ns
in all). The die is 401.3 x 250.8 um (100,665 um2) and the strip's core
27,977 um2. The top has 16,546 placed cells (2,485 um2 without fill and taps)
and 275,856 um of signal wire.

The top is timed here by the tile's views. Flat timing across the hierarchy,
which the specification names for the top-to-tile hold, was run afterwards on
these layouts and passes at every corner (``004-flat-timing.rst``). Macro timing
and power rest on the kit's typical-only placeholder views, so every figure
that touches a macro is an estimate.
