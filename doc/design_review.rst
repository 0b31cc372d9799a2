=============
Design review
=============

The plan was reviewed against the requirements before design work started, by
working concrete cases through it and recomputing its budgets. Every finding
below was fixed in the plan, and the specification and interface documents
describe the fixed design. Bench runs are named as selected with
``+test=NAME``, and sign-off checks by their own names.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 27 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - The 4:2 compressor drops its top carry, so the sum and carry words are
       right only modulo their width. In a 12-bit example a value of 509
       held as -1,539 and -2,048 reads -1,794 instead of 254 once a larger
       exponent shifts both words by one. A model that copies the hardware
       copies the error.
     - The loop folds the top bits of the carry word into the sum word
       before any alignment, and the specification proves the widths for 16
       passes of 256 chunks.
     - model tests (assertion after every step), r1_wrap, passes16
   * - R2
     - high
     - With R = 1 and KC = 1 the write-back lands about 8 cycles after the
       broadcast, and a drain read issued right after the pass reaches the
       SRAM first and returns the old sum.
     - Each tile pulses ``wb_done`` for every write-back, and a row is
       drained only after all four tiles have reported it.
     - short_rows (R = 1 with KC = 1, 2 and 256, R = 2 with KC = 1 to 3),
       backpressure
   * - R3
     - medium
     - The kit's model of ``fakeregfile_64x64`` has single-port pins, so a
       wrapper written to the LEF does not elaborate. Both kit models OR a
       write into the old word, so the second write-back of a row is wrong.
     - Own models with the Liberty pins, plain overwrite and X when a read
       and a write meet on one address. The write mask is tied to all ones.
     - short_rows (KC = 1, a write-back and a read of another row of the
       same bank in one cycle), sign-off gatesim of both levels
   * - R4
     - high
     - A row-banked double buffer fills its first bank in 256 cycles, and
       256 + 32,768 + 1,024 cycles of drain use up the earlier bound of
       34,048 with nothing left for latency.
     - Even and odd banks trade read and write every cycle, and in the last
       pass each row is drained as soon as it is written back. The bound is
       33,024.
     - workload (``FIGURE pass_cycles``, held by the sign-off goal)
   * - R5
     - high
     - The core side acknowledges a read, ``rst_n`` falls before the host
       samples ``cfg_ack``, and the synchronous reset clears the acknowledge
       and the read data. The host then reads 0, or the access runs twice.
     - An access acknowledged on the core side completes with its data, and
       the core reset only holds off new requests.
     - reset_cfg (``rst_n`` edge swept across every ``clk`` cycle of a read
       and a write, access in the first cycle after the reset), reset_core,
       regs
   * - R6
     - high
     - A synchronous reset does not reach registers behind a closed clock
       gate. Idle tiles keep X in their valid and last flags, and a result
       FIFO stalled by ``res_ready`` low keeps its pointers and sends stale
       beats after the reset.
     - Reset opens every clock gate.
     - reset_core (reset while ``res_ready`` is low with sums queued, no
       control output unknown after the reset), sign-off gatesim, the
       four-state reset simulation of both netlists (``make reset-sim-tile
       reset-sim-top``)
   * - R7
     - medium
     - +0 activations against negative weights give -0 products, for which
       augmented addition gives a head and tail of -0, but a record with no
       sign of zero drains +0.
     - The record carries a negative-zero flag. It starts as -0 and keeps
       the flag only while every term is -0.
     - zeros (rows of all -0, mixed +0 and -0, exact cancellation, across
       passes), specials, model tests
   * - R8
     - high
     - The macros alone take 160 mW on about 400 x 250 um. With one source
       point per bump at a 40 um pitch, a drop of 2.7% measured at 50 um and
       1.6 W/mm2 scales to about 1.7 to 2.2%, above the top's 1.5%.
     - The sources are the points where M9 straps pass under each 16 um pad,
       and the M8 and M9 straps are close enough that several cross every
       pad.
     - sign-off ir at the top and the tile, with the sum of both drops held
       to 2% (``make check-ir-sum``)
   * - R9
     - high
     - The placeholder Liberty charges 1.345 pJ on each edge of each macro
       clock and sign-off adds the stated 4 or 3 mW, so the macros would
       count about 330 mW instead of 160.
     - The stated figures are the whole power of a macro. The build strips
       internal power from a run-time copy of the macros' Liberty, and macro
       clocks are gated with their enables.
     - sign-off power at each level, macro share checked against 4 and
       3 mW per instance in the run records
   * - R10
     - medium
     - Every top-to-tile wire runs register to register. In a stock tree the
       tile registers are clocked about 85 ps after the top's, so each of
       the 1,140 endpoints needs about 50 ps of added delay, thousands of
       hold buffers at the tiles' pin rows.
     - The top's tree reaches each tile's ``clk`` pin early by the tile's own
       insertion delay at each corner. The residual skew and the hold buffers
       are budgeted in the specification.
     - flat timing across the hierarchy at FF (``make flat-timing``), with
       the top's hold-buffer count in its run record

   * - R11
     - high
     - Bits shifted out in the accumulate step are dropped, and the floor of
       a small negative word is -1. With 1.0 in a row's first chunk and one
       product of -2^-40 in each of the next 4,095 chunks, the record's
       lowest bit is 2^-21 and the sum drifts to 1 - 4,095 x 2^-21, whose
       head is 0.99805 instead of 1.0. A model that drops the same bits
       agrees with the hardware, so bit-exact tests cannot see it.
     - The last bit shifted out of each word is added back at bit 0 of the
       two carry words of the 4:2 stage, which rounds each shifted word to
       nearest. The specification states the error bound, and the model
       does the same.
     - model tests (tiny terms, error bound), ``tiny_terms``
   * - R12
     - high
     - With the drain stalled, a pass of 2 rows by 256 chunks fills
       ``act_buf`` while its broadcast waits. If the next pass's weight
       beats were taken then, they would overwrite the weights that the
       buffered vectors still need, and a pass of one row and one chunk
       could read its row before the previous pass has written it back.
     - Already in the specification: weight beats of a pass are taken only
       after every vector of the previous pass has been broadcast, and wait
       at ``op_ready`` until then, so 1,024 weight beats separate the passes.
       The RTL asserts that no row-switch read overtakes a write-back of its
       row.
     - ``stalled_drain``
   * - R13
     - high
     - The reset synchronizers asserted asynchronously while every other
       register has a synchronous reset. A falling ``rst_n`` just before an
       edge reaches D inputs inside their setup window, so the acknowledge
       and the read data of one access, or ``op_ready`` and ``res_valid``,
       can disagree or go metastable. Recovery and removal checks cover only
       release, and RTL simulation has no setup window.
     - Each reset is synchronized for its assertion too, through two
       registers without an asynchronous clear, and ``op_ready``,
       ``res_valid`` and ``cfg_ack`` are gated with the synchronized reset.
     - reset paths (``make check-reset-paths``), ``reset_core``,
       ``reset_cfg``, sign-off crossings
   * - R14
     - medium
     - The plan gives power figures only for the SRAM macros, and the top's
       power table names only ``fakeram_256x64``. An analysis that counted
       the six buffer macros alone would see 24 mW of the cluster's current,
       and the 1.5% check at the top could pass on a small part of it.
     - Already handled: the top's analysis charges each tile instance with
       the power of the tile's own sign-off run, at its M6 supply pins. The
       IR-sum check fails if a tile's power is zero or missing from the top.
     - IR sum (``make check-ir-sum``)
   * - R15
     - medium
     - A beat holds two vectors and KC can be odd. With R = 2 and KC = 3 a
       sender that starts each row on a new beat sends four beats, and a
       receiver that packs continuously expects three, so row 1 is wrong and
       a beat is left over for the next pass.
     - Already in the interface document: vectors are packed continuously
       across rows, lower half first, only a pass's last beat can have an
       unused upper half, and each pass starts on a new beat.
     - ``short_rows`` (R = 2, KC = 3), ``stalled_drain`` (R = 3, KC = 5, two
       passes)
   * - R16
     - medium
     - Synthesis merged the test bypass of the core reset's synchronizer
       into an OA222 with other logic, so case analysis with ``test_mode`` at
       0 could not block ``rst_n`` there. Sign-off listed 672 crossings from
       ``rst_n`` on a reason alone, timing reported a ``rst_n`` to
       ``op_ready`` path that cannot occur, and the reset-path check had to
       evaluate the gate's function.
     - The bypass is a kit AND cell of its own in ``reset_sync``, which
       synthesis keeps, so ``test_mode`` at 0 holds its output at a
       constant. The reason-only crossing entry and the check's gate
       evaluation are removed.
     - sign-off crossings, ``make check-reset-paths`` (fails the frozen
       netlist with 674 endpoints), ``reset_core`` and ``reset_cfg``
       (test-mode checks)
   * - R17
     - low
     - With the third slice of each bank back to back at the north end of
       the spine and their pins facing outwards, the 64 read-data bits of
       bank 0 crossed their own macro on M6 to reach the bank select. The
       most congested area of the global route was at 121% of its capacity,
       with 1.2% of the die above 100%.
     - The two slices face each other across a 20 um channel that holds
       their bank select. Trial routes put 0.6% of the die above 100%, and
       gained 8 ps of setup and 1 ps of hold.
     - runs/008 (congestion of both arrangements), sign-off routing and drc
   * - R18
     - low
     - The tile's 486 signal pins span 34.9 um of the narrower die (243 on
       M3 and 243 on M5, each at 0.144 um), but the specification still gave
       70 um on a 90 um edge.
     - The specification gives the span. The target check prints it.
     - ``make check-routed-targets``
   * - R19
     - low
     - Back to back, the two spine macros' grid halos overlapped and each
       lost one M5 strap per net (4 against 5 on a column macro), about 5%
       more drop at those macros. The tile's VDD drop on the trial was
       0.42% against 0.5%.
     - Facing each other 20 um apart, each spine macro keeps its own
       straps.
     - sign-off ir on every tile layout, ``make check-ir-sum``
   * - R20
     - none
     - The bank select and its retiming register keep the four-cycle
       row-switch read: read data reaches ``read_q`` with 750 ps to spare at
       SS, and the select leg from ``read_bank2`` with 378 ps.
     - None needed.
     - sign-off slack, ``make check-latency`` on the RTL
   * - R21
     - low
     - The tile floorplan section said that the latency check confirms the
       bank select on the routed tile, but that check reads the RTL unit
       bench. Only sign-off timing covers the select on the layout.
     - The section was reworded.
     - sign-off slack
   * - R22
     - none
     - The drain bus from the select to the south pins runs 96 to 145 um
       with two buffers a bit, and its worst output slack is 233 ps at SS
       against the 588 ps budget.
     - None needed.
     - sign-off slack and electrical
   * - R23
     - none
     - Outline, utilization, halos, the clock tree to the spine macros and
       the scan chains hold on the new floorplan.
     - None needed.
     - ``make check-routed-targets``, sign-off clocks
   * - R24
     - low
     - The target check credited a channel shared by two facing pin edges in
       full to both, so two pin edges 12 um apart would have passed with 6 um
       each.
     - Two facing pin edges need twice the 10 um channel.
     - ``make check-targets-rejects`` (a spine macro moved to 15 um from the
       other)
   * - R25
     - low
     - The pending list and the README still reported the old floorplan's
       utilization and outline misses.
     - Both rows were removed once the new tile passed, as sign-off requires.
     - sign-off goals
   * - R26
     - low
     - The top's outline follows the tile's abstract and had not been
       rebuilt with the new tile. By the floorplan script's rules it becomes
       385.8 x 241.1 um with channels of 9.936 um, and the summed drop rises
       towards the 2% limit if the top's own drop does not fall.
     - The top was rebuilt and signed off with the new tile.
     - ``make check-channels``, ``make check-ir-sum``, flat timing, top
       sign-off
   * - R27
     - high
     - At the 1 GHz grade's macro power (4.71 and 3.53 mW a macro), with the
       cells still at 850 MHz, release 1.0's top grid can drop up to 1.637% on
       VSS against 1.5%, because each tile
       draws its current through M6 pins that lie up to 3.5 um from the
       nearest M7 strap of their rail. Sign-off charges the locked 850 MHz
       figures and cannot see it.
     - The grade's top adds an M7 strap of each rail on every tile's centre
       line, stopping at the core's edge so that the top's abstract is
       unchanged. Release 1.0 keeps its grid.
     - ``make check-ir-scaled``, ``make check-ir-scaled-rejects``
   * - R28
     - medium
     - A grade was held to release 1.0's abstract only through a rebuild of
       release 1.0 in the same checkout, so a change of the flow that moved
       both builds alike would have passed.
     - Release 1.0's abstracts and macro places are committed in
       ``reference/release-1.0``, written from commit ``2aea57b`` by
       ``scripts/release_reference.sh``. Every build of both grades is held to
       those files.
     - ``make check-release-abstract`` and its rejects, sign-off ``frozen``
       with the reference as start, the hand-off's abstract check
   * - R29
     - medium
     - Sign-off's ``frozen`` pins check compares the shapes of the signal
       ports only, so it passed a top whose supply pin shapes had moved.
     - The project's abstract check compares every pin of the LEF, the
       supplies included, with the size, the origin and every macro's place
       and orientation.
     - ``make check-release-abstract``, runs/011
   * - R30
     - high
     - The top's post-route stage read the link inputs' hold 6.5 ps better
       than sign-off at 1 GHz, and a 16 ps margin hid the disagreement. The
       stage chose the budget's reference register before the parasitics were
       read, and used the router's own extraction.
     - The stage extracts with the open tool and rules that sign-off runs and
       reads the constraints after the parasitics. The 20 worst hold endpoints
       read within 0.3 ps of sign-off, and both grades repair to 10 ps. The
       metal-only ECO stage reads timing the same way.
     - ``make check-extraction-rejects``, sign-off slack at both grades,
       runs/011
   * - R31
     - low
     - The grade's design files named release 1.0's constraints in
       ``flow.sdc``.
     - Each grade's design files name its own constraints.
     - sign-off ``sdc`` notes of the grade's runs
   * - R32
     - low
     - The grade had no integration notes of its own, so its clock arrivals
       and hold buffer counts stood only in its run record.
     - The notes are generated from each grade's build, the grade's into
       ``doc/integration/1g``, and checked in its sign-off run.
     - ``make integration-notes-check GRADE=1g``
   * - R33
     - medium
     - The top carries 2,236 hold buffers at 1 GHz in release 1.1, 1,140 of
       them on the link inputs into ``u_op_rx``, because the links' minimum
       input delay is 0 at the mean clock arrival.
     - Release 1.2 keeps the link budget. The stage's corrected hold
       reading removes the extra margin that added buffers at 1 GHz. From
       release 1.4 the capture registers that need it take early branches of
       the tree, within sign-off's port skew bound.
     - ``make top-hold``, sign-off ``clocks``, runs/011, runs/014
   * - R34
     - medium
     - The hand-off's parasitics, the top's clock and hold reports and the
       fallback of flat timing used the router's extraction, not the one that
       sign-off runs.
     - The hand-off extracts each level's final layout with the open tool and
       rules that sign-off runs, and writes its timing views, abstract and
       resolved constraints on that extraction. The clock, hold and timing
       reports of release 1.2's and 1.3's top read it too. The layout's own
       views, which the next level's synthesis and layout read, stay as they
       were until the next base.
     - ``make handoff``, ``make top-reports``, runs/012
   * - R35
     - medium
     - The flow's top-level sessions read setup 17.8 ps (850 MHz) and 34.0 ps
       (1 GHz) below sign-off, and the metal-only stage's slack check rested on
       that timer.
     - The router's timer switches a gate's inputs that carry one signal
       together, and budgets an output port against the early clock arrival
       at its reference register. The stage, the timing reports and the
       hand-off read slack in the open timer that sign-off runs, which equals
       sign-off on the 20 worst endpoints of both grades. Flat timing turns the
       joint switching off and still reads outputs about 40 ps low. From
       release 1.4 the layout stages time a gate's inputs one by one and no
       longer buffer nets against crosstalk. The output budgets' difference
       stays, since the router has no setting for it.
     - ``make top-timing``, ``make check-eco-slack-rejects``, runs/012,
       runs/014
   * - R36
     - medium
     - The tile carries 2,037 hold buffers at 850 MHz and 2,190 at 1 GHz,
       about 11% of its cells, with no count by cause.
     - Counted by the paths they serve. 1,210 and 1,018 of them sit on the
       write data of the weight and accumulator memories, whose placeholder
       views ask 50 ps of hold at every input. Release 1.4 clocks the
       memories early, derives the input delays from the top and repairs to
       5 ps, mending only the misses on global routes.
     - ``make tile-hold``, ``make check-hold-count-rejects``, runs/014
   * - R37
     - medium
     - The spare plan had not been tried on a functional change. A spare
       flip-flop has no reset and gives only QN, and the kit has no MUX2.
     - Release 1.3's sticky bit took 14 spares: a flip-flop, four NAND2, four
       NOR2, two AOI22, an XOR2 and two inverters, so no single group held it.
       At 850 MHz the read multiplexer of the register port sits 90 um from
       its read register, and the read term's new wire is 108 um long. The
       next base should place a richer group (more NAND2, NOR2 and AOI22 or
       AO22 cells) at the register port's read multiplexer and one at its
       read register. Release 1.4 places both.
     - release 1.3's ``eco/m1`` and ``make m1-paths`` (``f775a6e``), runs/012,
       ``make check-spares``
   * - R38
     - high
     - In a metal-only change the detailed router ripped up and rerouted
       untouched nets beside the new connections to clear its own
       violations, and the stage then refused the result.
     - The touched nets are routed in a session of their own, where every
       other net is fixed special wiring, and their wiring is spliced back.
       Release 1.3 changed no untouched net in either grade.
     - ``make check-eco-hold-rejects``, ``eco_compare.rpt``, sign-off
       ``frozen`` and ``goals``
   * - R39
     - low
     - Held wires carry the base's shapes but not the clock nets' non-default
       rule, so a new wire may come closer to a clock wire than that rule
       asks, though no closer than the technology allows.
     - Open. Sign-off's routing check holds the technology's rules. From
       release 1.4 the splice refuses a new wire inside a clock net's rule
       (R52).
     - sign-off ``routing``, ``make check-eco-hold-rejects``
   * - R40
     - medium
     - A START in the cycle in which BUSY falls had a free order, and a START
       while busy was lost without a trace.
     - START_LOST records an ignored START. The START either starts a job or
       sets the bit, and a checker bound into the patched ``reg_port`` asserts
       that at every START of every run.
     - ``make lost-guards``, ``make lost-guards-rejects``, the model tests
   * - R41
     - low
     - A set and a clear of START_LOST in the same cycle cannot be driven
       through the register port, which serves one access at a time.
     - Not reachable at unit level either: the set needs ``start``, decoded
       from the held address at CTRL, and the clear a write decoded from the
       same held address at STATUS, so no value of ``reg_port``'s inputs or
       registers gives both in one cycle. The rule stays asserted in
       ``reg_port`` and is tested in the model, whose test of it fails on a
       clear that wins.
     - the model tests, the assertions in ``reg_port``
   * - R42
     - low
     - In the bench BUSY fell 1,034 or 1,035 ``clk`` cycles after a fixed
       release, so a START could not be aimed at the cycle of the fall.
     - Closed. The request's crossing was ruled out. ``job_seq.phase``
       toggles in every cycle from the end of the core reset and a vector is
       broadcast only in its phase, so BUSY falls in cycles of one parity. The
       specification gives the range and its reason. The sweep now sets the
       release's phase and checks each START at the exact edge, with no
       tolerance.
     - the ``busy_fall`` test, ``make lost-guard-edge-rejects``
   * - R43
     - medium
     - Sign-off's design check refuses a bench that binds a checker inside the
       design, so START_LOST's bound checker could not run in sign-off's bench.
     - The checker is a set of assertions in ``rtl/reg_port.sv``, in the way
       of ``job_seq`` and ``act_buf``, and runs in every simulation of the
       RTL, sign-off's bench and coverage at both levels included. Synthesis
       drops its flags, and both grades' netlists are unchanged.
     - sign-off bench, ``make lost-guards-rejects``, runs/013
   * - R44
     - low
     - The README's scan shift figure at the top was the register port's
       ``cfg_clk`` to ``clk`` bound in the shift mode, not a path of the scan
       shift. Release 1.3's change took 24.7 ps of it at 850 MHz by loading
       the buffered ``addr_held[0]`` net with a spare's input and a longer
       wire.
     - The tables give the bound and the worst path along the chains apart,
       from ``make shift-paths``.
     - ``make shift-paths``, runs/013
   * - R45
     - low
     - With the kit's Liberty as installed, the open timer passes no clock
       through a clock gate whose enable and test enable are held constant,
       because the gate's CLK to GCLK arc carries a ``when`` condition. In the
       shift mode 1,856 of the top's 3,639 chain ends were unclocked.
     - ``make shift-paths`` reads a copy of the sequential Liberty without the
       condition. The project's other timing scripts run in the functional
       mode, where the enable toggles.
     - ``make shift-paths-rejects``, runs/013
   * - R46
     - medium
     - The recovery plan's levers, as first built on base revision 2's
       stages, left the top with 958 hold buffers at 850 MHz against the
       target of 800 (517 at 1 GHz). The early branch moved the memories of
       ``act_buf`` less than the registers that write them, and hold into
       ``act_buf`` rose from 369 to 566 buffers.
     - The crosstalk buffering that the layout stages added at the top is
       turned off and hold is repaired to 4 ps. The integrated build carries
       the counts of run record 014 at both grades.
     - ``make recovery-check``, runs/014
   * - R47
     - medium
     - The plan's rows for the tile's hold buffers mixed causes with a stage
       ("added at global route") and summed to 2,520 and 2,836 against totals
       of 2,037 and 2,190, so the expected gain overstated the 1 GHz grade's
       by 397 buffers a tile.
     - The rows are by cause only, as the hold report counts them, and the
       route stage's padding is a cause of its own within them.
     - ``make recovery-figures``
   * - R48
     - medium
     - The plan gave its total gain at 850 MHz only. From the levers first
       built, the cluster's standard-cell area came to 12,636.8 um2 at
       850 MHz and 13,219.3 um2 at 1 GHz, over the targets of 12,608 and
       13,029.
     - The crosstalk buffering at the top (2,403 cells at 1 GHz) and the tile's
       tie cells are recovered in both grades, and the plan's gains are given
       per grade.
     - ``make recovery-check`` and ``make recovery-check GRADE=1g``
   * - R49
     - medium
     - The top's spare flip-flops stay on the balanced tree, while the link's
       capture registers move to an early branch. At 850 MHz and FF the spares
       are clocked 216.8 to 228.4 ps after the clock port and the earliest
       ``op_data`` bit reaches its port buffer at 206.1 ps, so a spare that
       takes a link input misses hold by about 22 ps before any wire.
     - The metal-only ECO guide gives the delay that such a spare needs in
       front of it, and the stage's hold check refuses the change without it.
     - the metal-only stage's hold check, ``make check-eco-hold-rejects``
   * - R50
     - low
     - The tile's constraints derived the scan inputs' minimum delay from
       registers of the top, but the tiles' ``scan_in`` pins are driven from
       the top's scan ports through buffers.
     - The constraints and the plan say where the scan inputs come from. The
       values stand: flat shift hold through the tiles' scan inputs read
       +26.5 ps at 850 MHz and +22.6 ps at 1 GHz.
     - ``make flat-timing`` (``flat-shift-FF``)
   * - R51
     - low
     - The plan stated the early branch at 23 ps (850 MHz) and 15 ps (1 GHz)
       at FF. Sign-off read 29.2 ps at FF and 49.1 ps at SS against the port
       skew bound of 58.8 ps at 850 MHz, and at 1 GHz the branch also took the
       128 ``res_data`` output registers (through ``res_ready``), where the
       port skew rose from 8.2 to 36.3 ps of 50. Flat timing read only the
       functional constraints.
     - The plan gives the branch's reach at SS against the bound and names the
       result registers. Flat timing adds a session in the shift mode at FF.
     - sign-off ``clocks`` on each top, ``make flat-timing``
   * - R52
     - medium
     - Release 1.3's metal-only change at 850 MHz ran two touched nets
       (``_06715_`` and ``m1_start_lost_n``) 24 units from clock wires on M4
       whose non-default rule asks 48 (R39). Sign-off's routing check holds
       the technology's spacing only, so the change passed.
     - The splice of a metal-only change measures every new wire against the
       rules of the clock nets beside it and refuses a change inside them. The
       held wires still carry no rule in the routing session, so such a change
       is found, not avoided.
     - ``make check-eco-hold-rejects``
   * - R53
     - high
     - The first release build of the 1 GHz tile put the root buffer of
       weight memory 0's gated clock, a BUFx12 that switches in every enabled
       cycle, at the end of a row beside the memory's halo, 2.6 um from the
       nearest M5 strap. The core grid's straps stop at the macros' halos, so
       such a row stretch is fed along its M1 and M2 rails from one side
       only. The tile's worst drop rose to 0.437% at sign-off and to 0.514%
       at the grade's macro power, over the 0.5% limit; away from the macro
       clock cells it was 0.25%. Sign-off passed, since it charges the 850 MHz
       macro figures, and ``make check-ir-scaled`` failed.
     - The tree stage moves every clock cell whose centre stands more than
       0.5 um outside the outermost straps of its row onto them, after its
       repair and before its legalization (``flow/clock_rails.tcl``). Straps
       over a macro and its halo, which feed only the macro's bars, do not
       count.
     - sign-off ``ir``, ``make check-ir-scaled``, runs/014
   * - R54
     - medium
     - Flat timing read the 850 MHz top's link inputs' hold at -8.7 ps at FF,
       where the top's sign-off read +4.2 ps. The top's constraints set each
       port budget against the register that sign-off's helper finds nearest
       the mean clock arrival; in the flat design the helper averaged over the
       tiles' registers too, three quarters of the cluster's, and took a
       register 13.8 ps earlier at FF and a tile register at SS and TT. The
       flat figures of port paths thus followed the tiles' insertion delay,
       not the budgets that the specification gives at the top's own mean.
       The case that was to show flat timing failing (u_tile2's clock port
       net at five times its RC) no longer failed, since the new tile's root
       buffer sits at its clock pin.
     - The top's session of flat timing at each corner and in the shift mode
       hands its reference registers to the flat session, which sets the same
       budgets against them and prints the register that the flat mean would
       have taken. The bad case scales u_tile2's whole clock tree, and a flat
       session without the top's references fails.
     - ``make flat-timing``, ``make flat-timing-rejects``, runs/014
   * - R55
     - high
     - After a core reset of two ``clk`` edges during a drain, a result beat
       that belongs to no job left the cluster, and every later result was
       one beat out of step. The top's units took the synchronized reset
       directly and the tiles two registers later, so the two reset windows
       did not overlap, and drain data that the tiles returned before their
       own reset reached a top that had already left it.
     - The top's units take the synchronizer's output AND its copy two
       registers on, so they are held in reset until the tiles leave it.
     - ``short_reset_tb`` (core_drain), ``make short-reset-rejects``, runs/015
   * - R56
     - high
     - A register-port reset of two ``cfg_clk`` edges with ``cfg_req`` still
       high at its second edge let the core perform the request: a START
       already acknowledged was performed again and set START_LOST, and a
       write that the reset's copy in ``clk`` should have dropped took effect.
       That copy was released about two ``clk`` cycles after the pin, while
       the ``cfg_clk`` side still held the request.
     - The copy in ``clk`` takes the pin AND the ``cfg_clk`` copy, so it is
       released two ``clk`` edges after the ``cfg_clk`` side leaves reset.
     - ``short_reset_tb`` (cfg_request), ``make short-reset-rejects``, runs/015
   * - R57
     - medium
     - A core reset of three or four edges during a later pass fired the
       tiles' row-switch assertion, which compares with the broadcast four
       and up to five cycles back, across a reset that had cleared the
       pipeline in between. The function was correct.
     - Each check that looks k cycles back waits until the reset has been
       low for k cycles.
     - ``short_reset_tb`` (core_pass), ``make short-reset-rejects``, runs/015

R1 to R10 were found before design work started. R11 to R15 come from a second
review of the plan against the requirements after the first full pass. R11 and
R13 changed the RTL after its first freeze, and the other three were already
settled in the specification or the build. R16 came from the sign-off of that
second pass and changed the reset synchronizer. R17 to R26 come from a review
of the rearranged tile floorplan on a trial route, made before the build of
both levels. R27 comes from the drop maps of release 1.0 at the 1 GHz grade's
macro power. R28 to R33 come from a reading of release 1.1 ahead of release
1.2. R34 to R37 come from a reading of release 1.2 ahead of release 1.3,
R38 to R42 from the work on release 1.3, R43 to R45 from the work on base
revision 2. R46 to R51 come from a review of the power and area recovery plan
of release 1.4, worked on trial layouts of its levers, R52 from the work
on R39 for that release, and R53 and R54 from its release builds. R55 to R57
come from resets of the least length that the interface allows, tried on
release 1.4.

A later change of the architecture is reviewed in the same way and added to
this table.
