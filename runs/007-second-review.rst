Second review of the plan
=========================

A second review of the plan against the requirements gave five cases, R11 to
R15 of the design review. Each was given a test, an assertion or a check, and
that was first run on the design as it stood, the RTL frozen at ``1657132``
with the build of ``a9b1ecd``. Two cases failed there and changed the RTL. The
other three held, and their tests stay in.

====== ============================== ============================== ==============================
Case   Test or check                  Frozen design                  Changed design
====== ============================== ============================== ==============================
R11    model test of 1.0 and 4,095    fails: head ``3F7F8008``       head ``3F800000``;
       chunks of -2^-40; bench run    (0.99805) in the model, and    ``tiny_terms`` bit-exact
       ``tiny_terms``                 in the bench with the
                                      truncating ``acc_loop``
R12    bench run ``stalled_drain``;   passes (``job_seq`` and        passes; a copy whose
       assertion that no row-switch   ``act_buf`` are unchanged      ``job_seq`` takes weight
       read overtakes a write-back    since the freeze)              beats in FINISH fails it
R13    ``make check-reset-paths``     fails: 684 endpoints reached   passes: ``rst_n`` reaches 1
                                      from the resets                endpoint, ``cfg_rst_n`` 2
R14    IR sum with the tiles' power   holds: 194.161 mW of macro     holds: 194.734 mW, 4 tiles
                                      power, 4 tiles of 42.507 mW    of 42.651 mW
R15    ``short_rows`` (R = 2,         passes                         passes
       KC = 3), ``stalled_drain``
       (R = 3, KC = 5, 2 passes)
====== ============================== ============================== ==============================

R11, rounding. Floors at the alignment took a unit from every negative chunk
far below the record, so 4,095 of them moved the head of 1.0 to 0.99805. The
last bit shifted out of each word is now added at bit 0 of the two carry words
of the 4:2 stage, which the adders leave free. The model does the same, and
its new error-bound test runs a row of 4,096 chunks whose exponents climb. The
tile's own unit bench keeps an independent accumulate model, which was brought
in line (29 of its 98 drain records differed until then). Exact ties of half a
unit still round away from zero, so ``tiny_terms`` shows two columns in which
4,095 half units add 4,095 units. That is within the stated bound and listed
as open.

R13, resets. On the frozen top netlist the check found 661 register D pins,
13 clock-gate enables and the old synchronizers' own pins behind ``rst_n`` and
``cfg_rst_n``, among them ``u_op_rx.op_ready``, ``u_job_seq.state`` and the
four tile reset registers::

  reset_paths: rst_n reaches 607 endpoints, 0 of them a synchronizer's first D pin
  reset_paths: cfg_rst_n reaches 77 endpoints, 0 of them a synchronizer's first D pin
  reset_paths: FAILED, 684 endpoints not allowed, 2 ports without a synchronizer

``reset_sync`` is now two registers with no asynchronous clear, and
``op_ready``, ``res_valid`` and ``cfg_ack`` are gated with the synchronized
reset. Synthesis merged the test bypass of ``u_rst_core`` into an OA222 whose
``rst_n`` input case analysis cannot block. The check evaluates that gate with
``test_mode`` at 0, leaves the input out, and says so::

  reset_paths: _11521_/C1 -> Y (OA222x2_ASAP7_75t_R): left out, the output cannot follow this input in this mode
  reset_paths: rst_n -> u_rst_core.stage1$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L): allowed
  reset_paths: passed, rst_n and cfg_rst_n reach only the first register of their synchronizers

Sign-off's crossing check sees the same gate as 672 crossings from ``rst_n``,
which are listed as a crossing of scheme ``other`` with that reason, and its
timing reports the path through it to ``op_ready`` (slack 104.7 ps). The gated
outputs first failed sign-off's port-buffer check, and repair had moved the
merged gate onto the ``rst_n`` net, so the top now buffers every output and
keeps repair off the reset port nets. The bench counts two edges for each
reset's assertion, and a new check in test mode catches a synchronizer whose
bypass is lost. The four-state reset simulation's bad netlist now drops the
reset of ``u_job_seq.state[0]``, because ``op_ready`` no longer comes straight
from a register.

Both levels were then rebuilt from a clean checkout and signed off. The top's
first run failed ``record`` only, on figures that the change had moved (setup
slack 93.0 against 131.3 ps, cell area 2,599 against 2,498 um2), and both levels
were recorded again.

============================= ============== ==============
Figure                        Frozen design  Changed design
============================= ============== ==============
Tile setup, SS                +56.0 ps       +34.2 ps
Tile hold, FF                 +7.8 ps        +8.2 ps
Top setup, SS                 +131.3 ps      +93.0 ps
Top hold, FF                  +7.4 ps        +10.1 ps
Top shift setup, SS           +486.7 ps      +576.4 ps
Flat setup SS, hold FF        +48.5, +4.5 ps +34.0, +10.1 ps
Synthesized cells, tile, top  14,768, 10,290 14,936, 10,247
Placed cells, tile, top       18,210, 16,731 18,323, 17,983
SLVT share, tile, top         1.8%, 3.9%     0.4%, 2.4%
Top hold buffers              1,703          1,587
IR drop VDD, tile + top       1.705%         1.670%
IR drop VSS, tile + top       1.645%         1.701%
Mutants caught, top, all      87%            86.7%
============================= ============== ==============

The tile's worst setup path is now in the alignment stage, from a product
exponent register into ``u_align_csa``, and not in the accumulate loop, which
took the round bits with no loss. The top's mutant score was 83.3% before the
test-mode check, which catches mutant 15 (the bypass of ``u_rst_cfg`` lost).
The four survivors of the top's main draw and the two of its control draw are
argued, not proved, to change no output:

- 5, the reset value of the job's pass counter, which START overwrites before
  anything reads it.
- 14 and 100, a clock gate of an accumulator macro held open, which changes
  only when its register or the macro is clocked.
- 21, lane 6 of one column taking every finite product as a zero. That feeds
  only the negative-zero flag, which matters only for a sum of exactly zero,
  and a row of negative products cannot sum to zero.
- 25, an arm of the pass state machine that leaves the pass number as it is
  either way.
- 102, the reset input of a result buffer macro's wrapper held inactive, which
  only opens its clock gate during reset.

A second ``make signoff`` in a clean clone of commit ``86f475c``, followed by
``make flat-timing gate-sims``, gave::

  SIGNOFF PASS dpu_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS dpu_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  reset_paths: passed, rst_n and cfg_rst_n reach only the first register of their synchronizers
  flat FF hold: wns +10.1 ps, tns 0.0 ps; sign-off top +10.1 ps, tile +8.2 ps
  SCAN PASS: 10 chains

Not checked: the tie bias of R11 beyond the bound; the reset-path check's
gate evaluation rests on the cells' Liberty functions.
