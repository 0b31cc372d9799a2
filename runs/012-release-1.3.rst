Release 1.3: START_LOST in metal
================================

Release 1.3 changes release 1.2's routed cluster in metal and vias only, in
both grades. It adds the sticky bit START_LOST at STATUS[3] and sets metal
revision 1, from the spare cells and the metal revision tie pairs that
release 1.2 placed. The tiles do not change. The same work moved the
hand-off, the top's reports and the metal-only stage onto sign-off's
extraction and timer, and counted the tile's hold buffers.

The change
----------

The interface document, the specification and the model took the bit's rules
first: set in the ``clk`` cycle in which a START is written while BUSY is 1,
sticky, cleared by a written 1 and by the core reset, kept by a register-port
reset alone, and a set wins over a clear. The sequencer takes a START only in
IDLE and BUSY is high in every other state, so ``start && busy`` is exactly an
ignored START, and a START in the cycle in which BUSY falls either starts a job
or sets the bit. The model gained the bit with a test of each rule (57 tests
pass), and the one of a set against a clear fails on a model whose clear wins.

``rtl/`` is release 1.2's. The change is ``eco/m1/rtl.patch``, which adds the
register to ``reg_port`` and sets ``METAL_REV`` to 1. ``make m1-rtl`` applies it
to a copy, and ``make m1-synth`` synthesizes the copy for each grade, 10,518
cells at 850 MHz and 10,218 at 1 GHz.

The bench added tests only, inside the ``regs``, ``reset_core`` and
``reset_cfg`` runs, since sign-off takes 12 runs and all 12 are used: a START
during a job sets the bit and it holds through a later job, a written 0 keeps
it and a written 1 clears it, a sweep of STARTs across the fall of BUSY, the
core reset alone clearing it in mid-traffic, a register-port reset alone
keeping it, and an access in the first cycle after each reset. The bench
chooses what it expects from ``+metal_rev`` and expects STATUS[3] at 0 at
metal revision 0, so release 1.2's RTL passes it unchanged. A checker bound
into the patched ``reg_port`` asserts the bit's rule in every cycle and, at
every START, that BUSY rises or the bit is set but not both (``make
lost-guards``). A set and a clear cannot reach the register file in the same
cycle through the port, so that rule is asserted and tested in the model, not
driven. Four broken copies of ``reg_port`` fail both the bench and the checker,
each with its own message (``make lost-guards-rejects``).

BUSY fell 1,034 or 1,035 cycles after a fixed release from reset in the
bench's sweep, and the cause was not found. The sweep tolerates one cycle, and
the assertion at every START holds the rule.

The descriptions
----------------

The routed netlists hold no ``start`` net: synthesis folded the START decode
into the sequencer's IDLE decode. The descriptions therefore rebuild ``start
&& busy`` from the address, data and state registers' nets. Those nets were
found by a scratch script, not kept in the project, that simulated every net
of the routed netlist over 8,192 random register values and matched the bit
patterns of the wanted functions. Sign-off's ``equiv`` then proved the result. The next state is ``!core_reset && (set || (bit &&
!clear))``. The spare flip-flop gives only QN, so it holds the next state and
an inverter gives the bit. The read value of bit 3 is 0 at STATUS in release
1.2, so the new term joins it through an XOR ahead of ``read_hold[3]``'s enable
logic. Metal revision 1 swaps the nets of bit 0's tie pair.

Spares used at 850 MHz, groups 8 (112.4, 51.9 um) and 12 (120.2, 65.3 um), by
the sequencer and the register port's read multiplexer:

======================= ================ ===========================================
Spare                   Net driven       Role
======================= ================ ===========================================
``spare_g08_nand2_0``   addr01_any       address bit 0 or 1 set
``spare_g08_aoi22_0``   set_busy         busy and address bits 1:0 clear
``spare_g08_nand2_1``   write_data0_n    not a write with data bit 0
``spare_g08_inv_0``     addr23_any       address bit 2 or 3 set
``spare_g08_nor2_0``    set_write        write, data bit 0, address bits 3:2 clear
``spare_g12_inv_1``     data3_n          data bit 3 inverted
``spare_g08_nor2_1``    status_data3     address STATUS and data bit 3
``spare_g12_nand2_0``   clear_n          not a write of 1 to STATUS[3]
``spare_g12_aoi22_0``   next_n           neither a set nor a kept bit
``spare_g12_nor2_0``    start_lost_next  next state, cleared by the core reset
``spare_g08_dff_0``     start_lost_n     the register, on ``clk`` leaf 25
``spare_g12_inv_0``     start_lost       the bit
``spare_g12_nor2_1``    status_lost      the bit at STATUS
``spare_g08_xor2_0``    read_data3       read value bit 3 with the bit
======================= ================ ===========================================

At 1 GHz the same functions take groups 14 (70.9, 48.1 um) and 7 (72.6,
67.2 um), beside that grade's read multiplexer, and the read term takes
``spare_g17_nor2_0`` of group 17 (45.7, 52.5 um): the output of
``spare_g07_nor2_1`` had no access point among the held wires, and a NAND2 of
group 7 with an inverter, tried in its place, left spacing faults among the new
wires at that NAND2. The flip-flop is ``spare_g14_dff_0`` on ``clk`` leaf 52.
The nets carry the prefix ``m1_`` in both grades, and the roles are those of
the table above:

======================= ================
Spare                   Net driven
======================= ================
``spare_g14_nand2_0``   addr01_any
``spare_g14_aoi22_0``   set_busy
``spare_g14_nand2_1``   write_data0_n
``spare_g14_inv_0``     addr23_any
``spare_g14_nor2_0``    set_write
``spare_g07_inv_1``     data3_n
``spare_g14_nor2_1``    status_data3
``spare_g07_nand2_0``   clear_n
``spare_g07_aoi22_0``   next_n
``spare_g07_nor2_0``    start_lost_next
``spare_g14_dff_0``     start_lost_n
``spare_g07_inv_0``     start_lost
``spare_g17_nor2_0``    status_lost
``spare_g14_xor2_0``    read_data3
======================= ================

Held routing
------------

The first stage run at 850 MHz rerouted two untouched nets, ``net1249`` and
``net2807``, beside group 12: the detailed router had 16 violations after its
first pass and cleared them by ripping up neighbours. The stage now routes the
touched nets in a session of their own, where every other net is fixed special
wiring of the same shapes, and splices their wiring back into the edited
layout. The check session then runs the router's rule check over the whole
layout, which is where a fault of the held shapes would show::

  routing session: 28 nets to route, 18658 special nets held
  detailed route took 4 s
  violations left by the router: 0
  untouched nets 18705: wiring changed 0, pins changed 0, missing 0, new 0

Held wires carry the base's shapes but not the clock nets' non-default
spacing. At 850 MHz the router reports new metal inside that spacing of
``clknet_leaf_5_clk`` at 2 places, none at 1 GHz. Sign-off's routing check,
which holds the technology's rules, passes.

=========================== ============================ ============================
Figure                      850 MHz                      1 GHz
=========================== ============================ ============================
Nets touched / rerouted     29 / 28                      30 / 29
New nets                    14                           14
Longest new wire            ``m1_read_data3``, 107.8 um  ``m1_read_data3``, 71.0 um
Layers changed              M1 to M6, VIA12 to VIA56     M1 to M6, VIA12 to VIA56
Cells added, removed,       0                            0
resized, moved
Untouched nets changed      0                            0
Metal revision bit moved    bit 0 (``g_bit[0]``)         bit 0 (``g_bit[0]``)
=========================== ============================ ============================

At 850 MHz ``m1_read_data3`` takes over the run of the read value to
``read_hold[3]`` at the west edge, and the read multiplexer's own net there
fell from 92.9 to 14.8 um. One touched net of each grade, ``high[0]`` of the
tie pair, drives nothing and has no wire.

The new bit's paths, timed by ``make m1-paths`` on sign-off's netlist and
parasitics of each grade's changed top (setup at SS, hold at FF, in ps). The
clear and read paths start at the register port's address registers, on
``cfg_clk``, and are held by the crossing's maximum delay of one core period:

============ ========================== ============ =========== ============ ===========
Path         Through                    850 setup    850 hold    1 GHz setup  1 GHz hold
============ ========================== ============ =========== ============ ===========
set          ``m1_set_busy``,           +691.1       +77.7       +558.6       +72.9
             ``m1_set_write``
clear        ``m1_clear_n``             +641.8       +111.8      +539.9       +77.4
held bit     ``m1_start_lost``          +962.6       +50.5       +785.4       +51.7
read         ``m1_status_lost``         +546.2       +95.4       +467.1       +94.9
============ ========================== ============ =========== ============ ===========

The change's own paths have hundreds of picoseconds of setup slack. The
changed top's worst setup at 850 MHz is +48.8 ps, 4.5 ps below release 1.2's
+53.3 ps, on the same path into the sequencer's ``credits[7]``: its full-adder
chain stands at x = 120 um between groups 8 and 12, and the coupling of the new
wires adds 0.2 to 1.0 ps to each of its stages. At 1 GHz the worst setup is
+65.5 ps against +65.4 ps. Hold at FF is +9.9 ps (850 MHz, +9.7 in release 1.2)
and +10.2 ps (1 GHz, +10.2).

Setup correlation
-----------------

The flow's top-level sessions read setup 17.8 ps (850 MHz) and 34.0 ps (1 GHz)
below sign-off. The parasitics were not the cause: the post-route stage's SPEF
equals sign-off's apart from its date. With the same layout, parasitics,
libraries and constraints, the open timer that sign-off runs read +53.3 ps
and the router's timer +35.5 ps. Path by path on the 20 worst endpoints of each
grade, three differences of the router's timer account for all of it:

- It times the inputs of a gate that carry one signal as switching together,
  which added up to 20.8 ps to a register endpoint at 850 MHz
  (``g_lane[0].quantum2[11]``: 35.5 against 56.4 ps). This set the 850 MHz
  figure.
- It budgets an output port against the early clock arrival at its reference
  register, less the common path, where sign-off's timer takes the late
  arrival, about 40 ps on every core-clock output (``scan_out[8]`` at 1 GHz:
  31.4 against 69.8 ps). This set the 1 GHz figure.
- Its driving cell on an input port gives about 1 ps more delay.

================================= ========= ========= =========
Endpoint, SS setup (ps)           before    after     sign-off
================================= ========= ========= =========
850: ``u_job_seq.credits[7]``     44.1      53.3      53.3
850: ``g_lane[0].quantum2[11]``   35.5      56.4      56.4
850: ``scan_out[8]``              75.8      115.7     115.7
1 GHz: ``u_tile3/scan_in[1]``     64.4      65.4      65.4
1 GHz: ``scan_out[8]``            31.4      69.8      69.8
================================= ========= ========= =========

"After" is ``flow/timing.tcl``, which runs the open timer on the final DEF with
the parasitics read before and after the constraints, and which equals sign-off
on all 40 rows. The metal-only stage's slack check and ``make top-timing`` use
it. Flat timing stays in the router's timer, with the joint switching turned
off, because the open timer took five minutes a session against seconds, and
still reads outputs about 40 ps low. The layout stages keep the router's
timer as it is until the next base, since a change there moves cells.

Hand-off and reports from sign-off's extraction
-----------------------------------------------

The hand-off now extracts each level's final DEF with the open tool and rules
that sign-off runs, and writes its timing views, abstract and resolved
constraints from a session of each corner on that SPEF. Its SPEF equals
sign-off's apart from the date, for both levels of both grades. The top's
clock, hold and timing reports read it too. On release 1.2's top at FF the
mean clock arrival at the top's registers moved from 197.4 to 201.0 ps, which
is sign-off's ``clock_arrival_clk_func_FF``. The layout's own views, which the
top's synthesis and layout read, keep the router's extraction, so that the base
layouts do not change.

Tile hold buffers
-----------------

``make tile-hold`` counts the tile's hold buffers by the pins that they serve,
tracing each one forward through buffers and inverters:

============================ ========= =========
Paths served                 850 MHz   1 GHz
============================ ========= =========
macro inputs                 1,210     1,018
input ports                  504       787
scan                         312       327
other registers              11        58
all                          2,037     2,190
============================ ========= =========

Nearly all of the macro buffers sit on the write data of the weight memory
(637 at 850 MHz, on 256 pins) and of the accumulator register files (515, on
381 pins). The placeholder memory views ask 50 ps of hold at every input,
against 1.7 to 7.1 ps for a register, while the macros' clocks arrive within
7 ps of the launching registers'. The input ports' buffers are on ``bc_data``
(488 and 745), whose minimum input delay is 0 at the mean clock arrival, as at
the top's link inputs. Nothing changed here, and the recovery is a later job.

Builds
------

``rtl/`` is release 1.2's (``git diff abc8d90 -- rtl`` is empty), and every
script change of this release leaves release 1.2's layouts alone. In the
release run's fresh clone, built from empty on 8 threads, the final DEF of
``dpu_tile``, ``dpu_cluster``, ``dpu_tile-1g`` and ``dpu_cluster-1g`` equalled
that of release 1.2's release run line for line (``cmp``), and each changed
top's final DEF equalled the working build's.

Release run
-----------

Release 1.3 is commit ``f775a6e``. A fresh clone of it was built from empty,
and ``make signoff`` and ``make signoff GRADE=1g`` ran side by side on 8
threads each, after the shared memory list, macro power views and patched RTL
had been written once. Both ended with exit 0::

  signoff run signoff/dpu_tile.toml --release --out build/signoff/dpu_tile
  SIGNOFF PASS dpu_tile: 30 passed; not applicable: antenna, rebuilt, levels, faults
  signoff run signoff/dpu_cluster-m1.toml --release --out build/signoff_top-m1
  SIGNOFF PASS dpu_cluster-m1: 31 passed; not applicable: antenna, rebuilt, faults
  targets: core 81.22 x 160.38 um, aspect 1:1.97, utilization 53.3%
  slvt: all levels: 92521 cells, SLVT 1.1%
  ir_sum: VDD: 0.345 + 1.145 = 1.490% (at most 2%)
  ir_sum: VSS: 0.354 + 1.396 = 1.750% (at most 2%)
  14 spares in use by build/dpu_cluster-m1/pnr/eco.plan
  release_abstract: PASS: the same as release 1.0
  handoff_manifest: build/handoff/dpu_cluster/MANIFEST, 17 files, 168955218 bytes
  integration notes in doc/integration match the build
  flat SS setup: wns +46.0 ps, tns 0.0 ps; sign-off top +48.8 ps, tile +46.2 ps
  flat FF hold: wns +10.0 ps, tns 0.0 ps; sign-off top +9.9 ps, tile +10.1 ps
  SCAN PASS: 10 chains
  REV PASS
  LOST PASS

  signoff run signoff/dpu_tile-1g.toml --release --out build/signoff/dpu_tile-1g
  SIGNOFF PASS dpu_tile-1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
  signoff run signoff/dpu_cluster-1g-m1.toml --release --out build/signoff_top-1g-m1
  SIGNOFF PASS dpu_cluster-1g-m1: 31 passed; not applicable: antenna, rebuilt, faults
  targets: utilization 54.3% inside release 1.0's outline, recorded for the grade
  slvt: all levels: 96040 cells, SLVT 3.5%
  ir_sum: VDD: 0.408 + 0.659 = 1.067% (at most 2%)
  ir_sum: VSS: 0.417 + 0.948 = 1.365% (at most 2%)
  ir_scaled: VDD: 0.479 + 0.775 = 1.255% (at most 2%)
  ir_scaled: VSS: 0.491 + 1.117 = 1.608% (at most 2%)
  handoff_manifest: build/handoff-1g/dpu_cluster/MANIFEST, 17 files, 168376285 bytes
  integration notes in doc/integration/1g match the build
  flat SS setup: wns +37.9 ps, tns 0.0 ps; sign-off top +65.5 ps, tile +37.9 ps
  flat FF hold: wns +10.1 ps, tns 0.0 ps; sign-off top +10.2 ps, tile +9.7 ps
  LOST PASS

In both changed tops' sign-off, ``frozen`` kept ``base_layers``, ``ports``,
``pins``, ``pin_order`` and ``outline``, and the goals held ``cells_added``,
``cells_removed``, ``cells_resized`` and ``cells_moved`` at 0 and
``nets_rerouted`` at 28 (at most 29) and 29 (at most 30). ``equiv`` proved the
next states of all 3,628 registers of each changed netlist equal to the
synthesis of the patched RTL, the spare flip-flop that holds START_LOST
included, so nothing went to a pending list. The bench ran at
metal revision 1 on the patched RTL, and ``mutants`` caught all five mutants
drawn in the patched ``reg_port`` at both grades, among them ``start_lost``
inverted. The gate-level
runs read REV 0000_0101 from both changed netlists and showed START_LOST set,
held and cleared, and ``lost-sim-rejects`` saw the same run fail on release
1.2's netlist. In the same clone ``make check-eco-slack-rejects`` saw the stage
refuse the change under a core clock 76 ps short (``setup -27.2 ps at SS``),
and ``make mutant-checks mutant-rejects lost-guards lost-guards-rejects``
passed.

CI (``.ci/run`` with an empty ``HOME``) passed 23 of 23 steps in a fresh clone
of ``b3ea02b``, in 1,206 s from start to end including the package
installation, on the machine with nothing else running. That is 154 s more
than release 1.2's 1,052 s. The new ``start_lost`` step took 22 s, the ECO
rejects with the held routing's 3 s, and the project checks' rejects with the
hold count's 42 s. The bench's new tests lengthen every run of the bench, so
the top's function checks took 316 s (270 s in release 1.2) and the tile's
167 s (111 s).

Not run
-------

- No tile ECO was tried. The tile and its views are release 1.2's.
- The layout stages keep the router's timer and extraction, so the post-route
  stage still reads the top's setup 17.8 ps (850 MHz) and 34.0 ps (1 GHz) low,
  and flat timing reads the core clock's outputs about 40 ps low.
- Held wires carry no non-default spacing: new metal lies inside a clock net's
  spacing at 2 places at 850 MHz.
- A set and a clear of START_LOST in the same cycle were not driven, and the
  cause of BUSY's one-cycle spread in the bench was not found.
- The hand-off's timing views are written by the router's timer with its joint
  input switching turned off, on sign-off's parasitics. Sign-off does not judge
  them against a timer of its own.
- Release 1.2's top was not signed off again: its layout is the base of the
  change, equals release 1.2's, and is frozen by the change's sign-off.

