=====================
Release notes
=====================

Release 1.4.1
=============

Release 1.4.1 is release 1.4 with three faults under resets of the least
length repaired. It keeps release 1.4's tiles, outline, pins, pin order, macro
places and floorplans, and reads REV 32'h0000_0200 like release 1.4, because
the bench expects base revision 2. Plain ``make`` builds it at 850 MHz and
``make GRADE=1g`` its 1 GHz grade.

Changes from release 1.4
------------------------

- The top's units take the synchronized core reset AND its copy two registers
  on, so they stay in reset until the tiles, which take the reset two
  registers later, leave it. A core reset of two ``clk`` edges during a drain
  no longer puts a result beat that belongs to no job on the result link
  (R55).
- The register port's copy of its reset in ``clk`` takes the pin AND the
  ``cfg_clk`` synchronizer's output, so it is released two ``clk`` edges after
  the ``cfg_clk`` side leaves reset. A request still held there when a short
  register-port reset began is no longer performed (R56).
- The tiles' row-switch assertions wait until the reset has been low for as
  many cycles as they look back (R57). The tile's netlist is unchanged.
- The interface states the reset timing of the repaired RTL, and the
  specification and interface give the rules for ``op_ready`` after a job's
  last beat, RTZ overflow, the product order in a chunk, a stopped
  ``cfg_clk``, the 258 beats that the link may run ahead, KIND_ERR's timing,
  BUSY's fall at the ports and the throughput of every shape.
- ``tests/reset/short_reset_tb.sv`` tests the three resets, on the RTL, on
  three copies with one repair each undone, and on the routed netlists.

What was run
------------

Release 1.4.1 is commit ``d6b3a56``. In fresh clones of it, built from
empty on 8 threads (850 MHz) and 7 threads (1 GHz), ``make signoff`` and
``make signoff GRADE=1g`` exited 0: SIGNOFF PASS with the release bars for
``dpu_tile``, ``dpu_cluster``, ``dpu_tile-1g`` and ``dpu_cluster-1g``, with
``record`` within tolerance, every project check, the hand-off, the notes
check, flat timing, the gate-level runs with their bad cases, the short-reset
bench on the RTL with its rejects and on the routed netlists, and the shift
paths. The tiles' final DEFs equal release 1.4's. The 1 GHz flat setup reads
+22.6 ps against the target of +25 ps and stands in ``signoff/pending``
(runs/015).

Release 1.4
===========

Release 1.4 is base revision 2 with its standard-cell power and area
recovered, in both grades. It reads REV 32'h0000_0200 (base revision 2, metal
revision 0) and keeps release 1.2's outline, pins, pin order and macro places
at both levels and its cluster floorplan. The bench is base revision 2's,
unchanged. The RTL changes are for power alone: clock gates and operand
isolation, each through the existing ``clock_gate`` wrapper with its test
enable. Release 1.4 is commit ``88e67e7``. Plain ``make`` builds it at 850 MHz
and ``make GRADE=1g`` its 1 GHz grade. Release 1.3 (``f775a6e``) and base
revision 2 (``812f46b``) build from their own commits.

Contents
--------

``make handoff`` and ``make handoff GRADE=1g`` write each grade's hand-off
with the files and checks of release 1.3. The integration notes of each grade
are regenerated from the release layouts. The tile's constraints carry
minimum input delays (22 ps on data inputs and 5 ps on scan inputs at
850 MHz, 10 ps and 0 ps at 1 GHz), which the top's broadcast registers and
scan buffers give with margin (flat hold at FF in both grades).

Changes from base revision 2
----------------------------

- Ten clock gates at the top cover 1,467 registers that were clocked in every
  cycle while idle: the normalizer's pipeline (four gates, with an assertion
  that no sum is in the pipeline while its clock is off), the result buffer
  (three), the sequencer's counters (one) and the register port (two). The
  broadcast's weight half and the tiles' weight-half input and data
  registers are clocked only with a weight write.
- The layout stages time a gate's inputs one by one and do not buffer nets
  against their neighbours' switching, as sign-off times them. The 850 MHz
  top's slew and load repair fell from 2,667 cells to 138.
- The tile's memories clock ahead of the registers that write them, from the
  tree's second level, and the tile's input ports carry minimum input delays
  derived from the top's launching registers. Hold is repaired to 5 ps at the
  tile and 4 ps at the top beyond the 8 ps uncertainty, and the tile's
  post-route stage mends only the ends below the margin.
- The top's link capture registers whose port hold needs it, and the
  memories of ``act_buf`` and ``res_buf``, take early branches of the tree,
  within sign-off's skew bound at port registers.
- The tile's tree may use BUFx6f, BUFx8 and BUFx10 beside BUFx12; ties within
  5 um share one cell; clock cells beside the macros stand on the outermost
  supply straps of their rows.
- Flat timing sets the top's port budgets against the reference registers of
  the top's own mean clock arrival (R54).
- The top's spare groups at the register port's read multiplexer and read
  register carry more NAND2, NOR2 and AOI22 cells, and the metal-only stage
  refuses a change whose wires come inside the clock nets' non-default
  spacing.

What was run
------------

From a clean checkout, ``make signoff`` and ``make signoff GRADE=1g`` build and
sign off both grades with the release bars, run the project's checks, write
both hand-offs, check that the integration notes match the build, time the
cluster flat at SS, TT and FF, run the gate-level simulations and time the
shift mode's paths. ``make baseline-figures`` and ``make recovery-check``
compare each grade with base revision 2 against the targets, and ``make
clock-power-tables`` gives each unit's register and clock power with its
clock enables' duty on ``workload``. The release run and its figures are in
the run records (runs/014).

What was not run
----------------

- No tool of the flow or of sign-off times crosstalk. The layout stages no
  longer buffer nets over the tiles against their neighbours' switching.
- The early branches of the top's tree are placed by the tree stage's own
  estimate, which has erred by up to 8.9 ps at the slow corner against
  sign-off's extraction; the branch keeps 14 ps inside the port skew bound.
- The top is resynthesized whenever the tile's views change, and its layout
  figures move widely with them: across four 1 GHz builds with the same RTL
  and small changes to the tile or the tree, the top's post-route stage read
  setup from +11.0 to +43.8 ps, and the tree stage inserted 339 to 740 hold
  buffers.
- Two of the cluster's control mutants that survive are stuck-at faults of the
  new clock enables (``drain_norm``'s front gate and the sequencer's gate). A
  gate held open changes power and not function, so the locked bench cannot
  see them, and no test outside it was written.
- No equivalence check of release 1.4's RTL against base revision 2's was
  completed. Function is held by the locked bench, mutants and coverage at
  both levels, and by each netlist's equivalence with its RTL.
- Power is sign-off's, from the activity of a zero-delay simulation of
  ``workload``.
- A downsizing pass and the upper routing layers for the long nets to the
  tiles were tried or considered and are not used (runs/014).
- The metal-only stage finds a change inside the clock nets' non-default
  spacing and refuses it, but the held wires carry no rule while routing
  (R39, R52).
- Everything listed for releases 1.3 and earlier below still applies, except
  the points that this release closes.

Release 1.3
===========

Release 1.3 changes release 1.2's routed cluster in metal and vias only, in
both grades. It adds the sticky status bit START_LOST and sets metal revision
1. The tiles, the outline, the pins, the cells and the base layers are release
1.2's. Release 1.3 is commit ``f775a6e``. In that commit plain ``make`` builds
release 1.2's layouts, and ``make signoff`` builds and signs off release 1.3 on
top of them. Base revision 2, on main and not released, takes the change into
the RTL, and every release builds from its own commit.

Contents
--------

``make handoff`` and ``make handoff GRADE=1g`` hand off the tile and the changed
top of each grade, with the files and checks of release 1.2. The changed top
carries its GDS, netlist, parasitics, constraints, abstract and timing views.
The parasitics of both levels now come from the extraction that sign-off runs,
and the timing views, abstract and resolved constraints are written on them.
The top's spare map lists the spares that the change uses, with their nets.

Changes from release 1.2
------------------------

- STATUS[3] START_LOST is set in the ``clk`` cycle in which a START is written
  while BUSY is 1, which is exactly when the START is ignored. It is sticky,
  cleared by writing 1 to it, cleared by the core reset and kept by a
  register-port reset alone. A set wins over a clear in the same cycle.
- A START in the ``clk`` cycle in which BUSY falls now has exactly one outcome:
  it starts a job or it sets START_LOST.
- REV reads 32'h0000_0101. Metal revision 0 (release 1.2) reads STATUS[3] as
  0, so software tells the two apart from REV.
- The metal-only stage routes the touched nets with every other net held, and
  reads slack in the timer that sign-off runs.
- The top's clock, hold and timing reports and flat timing read the parasitics
  of sign-off's extraction.

What was run
------------

From a clean checkout, ``make signoff`` and ``make signoff GRADE=1g`` build
release 1.2's levels and release 1.3's change, sign off the tile and the
changed top with the release bars, run the project's checks on the changed
top, write the hand-off, time the new bit's paths and the changed top flat at
SS, TT and FF, and run the gate-level simulations of the changed netlist. The
release run and its figures are in the run records (runs/012).

What was not run
----------------

- No tile ECO was tried. The tile and its views are release 1.2's.
- The layout stages of release 1.2 keep the router's timer and extraction.
  Moving them to sign-off's would change the base layouts, so it waits for the
  next base (R35 of the design review).
- Held wires in the metal-only stage keep the base's shapes but not the clock
  nets' non-default spacing (R39).
- A set and a clear of START_LOST in the same cycle cannot be driven through
  the register port. The rule is asserted every cycle and tested in the model
  only (R41).
- Everything listed for releases 1.2, 1.1 and 1.0 below still applies, except
  that the hand-off's parasitics and flat timing no longer use the router's
  extraction.

Release 1.2
===========

Release 1.2 makes both grades of the cluster ready for a change in metal only.
It adds the revision register REV, spare cells at both levels of both grades
and a scripted metal-only ECO stage with its sign-off. Every level keeps
release 1.0's outline, pins, pin order and macro places. Release 1.2 is commit
``abc8d90`` and ships metal revision 0. Plain ``make`` builds it at 850 MHz and
``make GRADE=1g`` its 1 GHz grade. Releases 1.0 (``2aea57b``) and 1.1
(``a61d8bc``) build from their own commits.

Contents
--------

``make handoff`` and ``make handoff GRADE=1g`` write each grade's hand-off with
the files and checks of release 1.1, and these additions:

- ``LEVEL.spares.txt`` and ``LEVEL.spares.json``, the spare map of each level,
  with the places of the metal revision tie pairs at the top;
- ``notes/``, the integration notes generated from that grade's build;
- the abstract check against release 1.0's committed abstract, for both
  grades.

The Metal-only ECO guide describes the spares, the metal revision, the ECO
description, the stage and its sign-off.

Changes from release 1.1
------------------------

- REV at address 7 reads the base revision (1) in bits [15:8] and the metal
  revision in bits [7:0], from eight pairs of tie cells beside the register
  port's read path. Releases 1.0 and 1.1 read 0 there.
- Each level carries groups of spare cells, 20 in the tile and 18 at the top,
  each with two flip-flops on the clock tree, nine gates and a tie cell, about 1.3% of the
  level's cells.
- The post-route stage extracts as sign-off does and reads the constraints
  after the parasitics, so its hold reading agrees with sign-off's, and both
  grades repair hold to 10 ps.
- Every build is compared with release 1.0's abstract and macro places as
  committed in the repository.
- The design's hazard checks arm only after a reset of four cycles.

What was run
------------

From a clean checkout, ``make signoff`` and ``make signoff GRADE=1g`` build and
sign off both grades with the release bars, run the project's checks and write
both hand-offs. ``make eco-rehearsal`` sets metal revision 1 on the 850 MHz
cluster with the metal-only stage and signs it off with the base layers
frozen, and reads REV from the changed netlist at gate level. ``make
flat-timing`` times each grade flat at SS, TT and FF. The release run and its
figures are in the run records (runs/011).

What was not run
----------------

- The metal-only stage was run on the top only. No tile ECO was tried.
- The hand-off views and parasitics, and flat timing, still use the router's
  own extraction.
- Everything listed for releases 1.1 and 1.0 below still applies.

Release 1.1
===========

Release 1.1 adds a 1 GHz grade of the cluster to release 1.0. The grade is
built from the same RTL, and keeps release 1.0's outline, macro places and pins
at both levels, so it drops into the chip floorplan unchanged. Release 1.0 is
built and signed off as before. Release 1.1 is commit ``a61d8bc``.

Contents
--------

``make handoff GRADE=1g`` writes the grade's hand-off into
``build/handoff-1g/LEVEL``, with the same files and checks as release 1.0's,
and a check that each level's abstract equals release 1.0's in size, pins and
pin shapes. The grade's constraints are ``constraints/dpu_tile-1g.*.sdc`` and
``constraints/dpu_cluster-1g.*.sdc``.

Changes from release 1.0
------------------------

- The core clock is 1.000 ns. The links keep their budgets in picoseconds,
  and the tile's port budgets and the crossing bound follow the period as the
  specification derives them.
- Synthesis builds the grade for speed at high effort. The RTL is unchanged.
- The grade's top adds an M7 strap of each rail on every tile's centre line, so that
  the drop at the 1 GHz macro power stays within its limits (R27 of the design
  review).
- The post-route stage of the grade's top repairs hold to 16 ps instead of
  10 ps.

What was run
------------

From a clean checkout, ``make signoff`` and then ``make signoff GRADE=1g``
build and sign off release 1.0 and the grade with the release bars, run the
project's checks of each, including the grade's abstract, macro places and
drop at the 1 GHz macro power, and write both hand-offs.
``make flat-timing GRADE=1g`` times the grade flat at SS, TT and FF. The
release run and its figures are in the run records (runs/010).

What was not run
----------------

- Sign-off's power and IR checks charge the macros at their 850 MHz figures,
  so for the grade they understate the macros' share by 6.02 mW a tile and
  28.3 mW in all. The project's own check bounds the drop at the 1 GHz
  figures instead of solving it.
- No fresh checkout of the release commit was built from empty. The release
  run updated a clean checkout of ``7b072d2``, where release 1.0 had passed,
  and rebuilt what the two later commits changed.
- Everything listed for release 1.0 below applies to the grade too.

Release 1.0
===========

Release 1.0 of Parinacota-DPU is the cluster ``dpu_cluster`` with four copies
of the hardened tile ``dpu_tile``, routed on ASAP7 for 850 MHz and handed to
chip integration. Both levels pass the sign-off command with its release bars,
and nothing is listed as pending.

Contents
--------

``make handoff`` writes the hand-off of each level into
``build/handoff/LEVEL`` from a full build. The interface document lists the
files and the checks that each passes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - content
   * - layout
     - GDS of each level, the memory macros as empty cells, and an abstract
       (LEF) of each level
   * - netlists
     - the routed netlist of each level
   * - timing
     - Liberty views and parasitics at SS, TT and FF, and the constraints of
       the ``func`` and ``shift`` modes
   * - memory
     - the memory list of each level and the result of the withdrawn-macro
       check
   * - documents
     - the specification, the interface document with its integration notes,
       the design review and the run records

What was run
------------

From a clean checkout of the release commit, ``make signoff`` builds both
levels from the RTL to GDS and runs:

- the whole sign-off of ``dpu_tile`` and then of ``dpu_cluster`` with
  ``--release``, including the bench, coverage, mutants, gate-level
  simulation, equivalence, timing at every corner and mode, power, IR drop,
  DRC, LVS and the record of figures;
- the project's own checks of utilization, aspect, macro channels, SLVT share,
  channels between tiles, the summed IR drop, the row-switch latency and the
  reset paths;
- ``make handoff`` and the check that the integration notes match the build.

``make flat-timing gate-sims`` times the cluster flat across the hierarchy at
SS, TT and FF and simulates the scan chains and the reset at gate level, and
``make mutant-checks`` settles the top's mutant survivors. CI (``make ci``)
runs the model tests, the function checks of both levels, the tile through
placement and equivalence, the early sign-off of the top and every check's
rejection of a bad input.

What was not run
----------------

- No silicon exists, and no measurement of one is implied.
- Every timing, power and IR figure that involves a memory macro rests on the
  kit's placeholder views, which have a typical corner only. The macros take
  twice the cells' derate in place of corners of their own.
- The parasitics of every corner come from the kit's one set of extraction
  rules, so the wire delays do not follow the corner.
- The kit has no LVS deck. Sign-off traces the GDS's metal and vias to the
  cells' pins and extracts no device.
- Four of the top's six mutant survivors are settled by checks bound into the
  testbench, which hold over the bench's twelve runs and are not proofs.

Known limitations
-----------------

- Ties of exactly half a unit at the accumulator's alignment round away from
  zero. A long run of such ties moves a sum by a unit each, within the error
  bound that the specification gives.
- The memory macros have no drawn layout, so the GDS of both levels holds them
  as empty cells, and the chip's own merge must supply them.
- The constraints of both modes source a helper of the sign-off command for
  the mean clock arrival. The resolved constraints of the ``func`` mode hold
  its result and stand alone, and the ``shift`` mode has no resolved copy.
- The cluster has about 90,400 routed cells against the first estimate of
  118,000. The planned size was corrected to the frozen RTL's count.
