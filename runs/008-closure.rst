Closure on the rearranged tile floorplan
========================================

The tile missed its utilization target at 47.8%, because two macro columns of
168 um fixed its height. Its macros were rearranged so that the core could
shrink to 53% within an aspect of 1:2, the top's outline was derived again from
the new tile row, and five results that rested on reasons were settled at
their cause. The figures below come from ``make signoff`` in a clean checkout
of commit ``3253a25``, and the comparison is with the clean build of runs/007.

Tile floorplan
--------------

Each column now holds two weight macros from the south and two accumulator
macros from the north (141.3 um), and the third slice of each bank stands at
the north end of the spine. The core is sized for the routed area at 53% and
made as tall as 1:2 allows. Three arrangements of the spine macros were routed
as trials on the same netlist before the build, and judged at global route.

=========================== ============ ============== ======== ========
Spine macros                Most         Die above      Setup SS Hold FF
                            congested    100%           (ps)     (ps)
=========================== ============ ============== ======== ========
back to back, pins outwards 121%         1.2%           +43.3    +7.1
facing, 12 um channel       104%         0.2%           +46.4    +9.0
facing, 20 um channel       120%         0.6%           +51.5    +8.5
=========================== ============ ============== ======== ========

The back-to-back pair sent bank 0's read data across its own macro on M6 to
the bank select (R17). The facing pair at 20 um was kept, because two pin
edges that share a channel need twice the 10 um channel of one (R24), and it
had the best setup. Global routing had no overflow in any trial, and detailed
routing ended with no violation. The congestion map of the placed tile is
``doc/figures/dpu_tile_congestion.png``. A review of the floorplan on the first
trial gave R17 to R26, each with a check or a run.

Top outline
-----------

=========== ===================== =====================
            Before                After
=========== ===================== =====================
Tile die    89.424 x 173.880 um   85.536 x 164.700 um
Top die     401.328 x 250.830 um  385.776 x 241.110 um
Strip       70.5 um               69.9 um
Channels    9.936 um              9.936 um
=========== ===================== =====================

The top keeps 1.6:1 with the link pins on the south edge and the register port
on the west. The bump sources were derived again from the new die (60 VDD and
54 VSS pads).

Reset bypass
------------

``reset_sync`` now instantiates its test bypass as a kit AND cell, so that
``test_mode`` at 0 holds it at a constant (R16). The reset-path check without
its gate evaluation fails the frozen netlist::

  reset_paths: rst_n reaches 675 endpoints, 1 of them a synchronizer's first D pin
  reset_paths: FAILED, 674 endpoints not allowed, 0 ports without a synchronizer

and passes the new one, where ``rst_n`` reaches ``u_rst_core.stage1`` alone.
Without the ``other`` entry, sign-off's crossings failed the frozen layout::

  fail unlisted/func: 672 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_res_buf.write_ptr[8] (clk)

and passed the new one with its two reset entries and three for the register
port.
Timing found no path from ``rst_n`` to ``op_ready`` (it was met at 104.7 ps
before), and ``op_ready`` is now timed from ``u_rst_core.stage2`` with 298.4 ps
of slack at SS.

Hold buffers at the top
-----------------------

``make top-hold`` groups the hold buffers by the paths that they serve. Before
the change, 1,327 of the top's 2,928 hold buffers sat on the operand-link
inputs into ``op_rx``, whose paths ended with 50.2 ps of hold slack on
average. The registers that capture those inputs are clocked within 2 ps of
the mean arrival that the port budget counts from, so the tree is not the
cause. The budget is. An input's minimum delay is 0 ps at the mean arrival,
and the timer applies no reconvergence credit to a delay taken from a reference
pin, so the 5% early and late derates of the whole insertion delay stand
against the path. At FF a link input path measured 28.3 ps between the
reference pin's early arrival and the capture register's late one, plus 8 ps
of uncertainty and 7.5 ps of hold time, against 16.5 ps of port buffer, which
leaves about 27 ps to add. That is two buffers a path, or about 1,040 for 519
endpoints where none share a buffer. The excess came from repair. A repair on
global-route estimates added 535 buffers that extracted timing did not need,
and the resizer's own hold repair on the routed database added 1,261 buffers
for 52 short endpoints. The top now repairs hold after the tree and in the
post-route stage only, where each short endpoint gets delay sized from its
extracted slack.

================================ ======== ========
Top hold buffers                 Before   After
================================ ======== ========
all                              2,928    1,794
link inputs into ``op_rx``       1,327    864
registers into ``u_res_buf``     384      175
registers into ``u_drain_norm``  439      45
================================ ======== ========

The 864 on the link inputs are below the budget's 1,040 because the two
registers of each input bit share part of their delay.

Post-route stage
----------------

``flow/eco.tcl`` runs between routing and the final stage at both levels. It
extracts the routed database, and repairs when setup is within 5 ps, hold
within 10 ps or a pin is over its slew or load limit. The hold margin is
wider, because a session with both corners loaded read hold up to 3.4 ps better
than sign-off's session of one corner. Slew and load are judged with the test
ports free of case analysis, because a constant net has no slew in the timer
while sign-off judged the 287 scan enable pins of ``u_bcast`` at 0.33 ns
against 0.32 ns. Its records::

  dpu_tile     before: setup 51.5 ps at SS, hold 8.5 ps at FF, 0 setup and 2 hold endpoints below the margins, 0 pins over a slew or load limit
               round1: setup 51.5 ps at SS, hold 10.2 ps at FF, 0 setup and 0 hold endpoints below the margins, 0 pins over a slew or load limit
  dpu_cluster  before: setup 73.0 ps at SS, hold 2.1 ps at FF, 0 setup and 69 hold endpoints below the margins, 62 pins over a slew or load limit
               round2: setup 73.0 ps at SS, hold 10.0 ps at FF, 0 setup and 0 hold endpoints below the margins, 0 pins over a slew or load limit
               added 103 cells, changed 4 and removed 0

Mutant survivors
----------------

The top's mutant check still lists six survivors (26 of 30 and 18 of 20
caught), because its bench cannot see inside the design. Each is now settled
outside it, and ``make mutant-checks mutant-rejects`` runs in CI.

====== ================================== ======================================
Mutant Change                             Settled by
====== ================================== ======================================
5      pass counter resets to 8           checks that no beat is broadcast before
                                          a START and that the tile reads
                                          ``pass_first`` only with valid
15     an accumulator macro's write       equivalence of the mutated
       clock gate held open in test       ``sram_2p_64x64`` with the original
21     lane 6 takes every finite product  tile unit bench case of a negative
       as zero                            product among negative zeros
25     an arm of the pass state machine   check that a vector is left in every
       never taken                        cycle of ACT
101    the tile's read-data register      check that ``drain_norm`` captures only
       gate held open                     data returned with ``dr_valid``
103    a result macro's wrapper loses     check that ``res_valid`` rises only
       its reset                          after a buffer read since reset
====== ================================== ======================================

Each check fires on a broken copy in which the guarded value is read where it
differs. The checks of 5, 25, 101 and 103 hold over the bench's twelve runs and
are not proofs, and the proof of 15 takes the macro model's unknown read data
as don't-care.

Before and after
----------------

=============================== ==================== ====================
Figure                          runs/007             This run
=============================== ==================== ====================
Tile utilization, placed/routed 46.3% / 47.8%        51.4% / 53.0%
Tile die, core (um2)            15,549, 14,428       14,088, 13,025
Top die (um2)                   100,665              93,014
Tile setup SS, TNS              +34.2 ps, 0          +61.7 ps, 0
Tile hold FF                    +8.2 ps              +6.8 ps
Top setup SS, TNS               +93.0 ps, 0          +100.5 ps, 0
Top hold FF                     +10.1 ps             +7.6 ps
Flat setup SS, hold FF          +34.0, +10.1 ps      +61.3, +7.9 ps
Top hold buffers                2,928                1,794
IR tile VDD / VSS               0.346% / 0.331%      0.422% / 0.366%
IR top VDD / VSS                1.323% / 1.369%      1.140% / 1.390%
IR summed VDD / VSS             1.670% / 1.701%      1.562% / 1.756%
Global-route overflow, DRC      0, 0                 0, 0
Routed cells, whole cluster     91,275               90,433
=============================== ==================== ====================

The tile's drop rose with its smaller grid, and its worst point is on an M2
rail north of weight macro 1. Not checked here: the tie bias of R11 beyond its
bound, and any figure of the memory macros beyond the kit's typical-only
views.
