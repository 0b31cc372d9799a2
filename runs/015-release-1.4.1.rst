Release 1.4.1: resets of the least length
=========================================

The interface allows any reset that two rising edges of each sampling clock
see low. Three such resets broke release 1.4 (``88e67e7``): a core reset of
two ``clk`` edges during a drain, a register-port reset of two ``cfg_clk``
edges with ``cfg_req`` still high at its second edge, and a core reset of
three or four edges during a later pass. Release 1.4.1 repairs the RTL, keeps
the tiles' layouts and rebuilds the tops of both grades.

Causes and repairs
------------------

Core reset during a drain (R55). The top's units took the synchronized reset
from ``u_rst_core`` and the tiles two registers later (``tile_rst_n`` at the
top, ``rst_n_q`` in the tile). After a two-edge reset the top was cleared at
edges k+2 and k+3 and the tiles at k+4 and k+5, so drain data and write-backs
that the tiles still returned reached a top that had left reset. The top's
units now take ``core_rst_sync_n & core_rst_tail[1]``, the synchronizer's
output and its copy two registers on: asserted as before, released with the
tiles.

Register-port reset with the request held (R56). ``u_rst_cfg_core`` took
``cfg_rst_n`` alone and was released about two ``clk`` cycles after the pin,
while ``req_held`` still held a request sampled at the reset's second edge, so
the core performed it. Its input is now ``cfg_rst_n & cfg_rst_sync_n``, so it
is asserted from the pin as before and released two ``clk`` edges after the
``cfg_clk`` side leaves reset. A crossing entry names the new path from
``u_rst_cfg.stage2``.

Row-switch checks across a reset (R57). ``acc_store`` compared
``parked_use`` with ``$past(switch1, 4)``, and its overtake checks looked up
to five cycles back, across a short reset that had cleared the pipeline in
between. Each such check now waits until the reset has been low for as many
cycles as it looks back. The synthesized tile is unchanged byte for byte.

Tests
-----

``tests/reset/short_reset_tb.sv`` is a bench of its own, listed under
``[[extra_bench]]`` of both levels' configurations, since the main bench
holds its twelve runs and ``tb/`` is locked. ``core_drain`` runs a job
(R = 47, KC = 5, P = 1) alone, then twelve times with a two-edge core reset
at a random point of its result stream, each followed by 400 quiet cycles,
and then once more against its first results. ``cfg_request`` runs inputs A
and B of a two-edge register-port reset, B with the fall swept over the first
2 ns of the cycle in eight steps. ``core_pass`` runs four two-pass jobs of
random size, each alone, then cut by a core reset of three or four edges in
its second pass's activation stream, then again against its first results.

On the RTL each test fails with its repair undone and passes with all three
(``make short-reset short-reset-rejects``)::

  error: result beat 000000004818e10e0000000045899e88 with no job started since the core reset (test core_drain, 3983.700 ns, clk cycle 3387)
  error: input A: STATUS reads 0000000b after one START and a register-port reset, expected 3 (test cfg_request, 408.217 ns, clk cycle 347)
  error: input B, fall at 0.20 ns: ROWS reads 63, expected 90 (test cfg_request, 758.217 ns, clk cycle 645)
  ERROR: build/short_reset/pass/acc_store.sv:203: row-switch read not used exactly 4 cycles after its issue

Before the repair, ``core_drain`` also fired ``drain_norm``'s "drain data out
of step with its request" four times. On release 1.4's routed netlists, built
from ``88e67e7`` in a clone of its own, the bench failed ``core_drain`` and
``cfg_request`` at both grades with the same first lines, and passed
``core_pass``, whose failure is an assertion that the netlist does not carry.
On release 1.4.1's routed netlists all three pass at both grades
(``make short-reset-sim-top``). The main bench with the bound checks
(``make mutant-guards lost-guards``) passes every run, and sign-off's
coverage run passes the three new runs in its simulator.

A one-off sweep of 300 one-pass jobs (R 1 to 128, KC 1 to 64), in a copy of
the bench that is not kept, checked the cycle counts that the documents now
give: the largest time from the first activation beat to the last result beat
stayed 89 cycles inside max(R x KC, 8R) + 256, BUSY fell at most 8 cycles
after the last beat, and ``op_ready`` fell for the last time 3 cycles after
it.

Bad case of the reset simulation
--------------------------------

The first sign-off run of the new top failed ``reset-sim-rejects``: the
fault that drops the reset of the register behind ``op_ready`` tied the
synchronizer's input of an OR2 to its released level, and the copy two
registers on still reset the register::

  netlist_fault: OR2x2_ASAP7_75t_SL _11601_ pin B, in the cone of u_job_seq.state[0]$_DFF_P_ (through u_job_seq.state[0]$_DFF_P_), tied to 0, its level out of reset
  RESET PASS

With ``core_rst_tail`` counted as a reset register the fault lands on the
combined reset and the bench fails as it should::

  netlist_fault: NOR2x1_ASAP7_75t_R _17855_ pin A, in the cone of u_job_seq.state[0]$_DFF_P_ (through u_job_seq.state[0]$_DFF_P_), tied to 0, its level out of reset
  ERROR: tb/reset_tb.sv:119: RESET FAIL: 59 cycles with an unknown control output

Layouts
-------

The tiles' final DEFs equal release 1.4's at both grades. The tops were
resynthesized and laid out again with release 1.4's flow. ``make signoff``
with ``--record`` ran in the working tree (850 MHz, 8 threads) and in a
worktree of the same commit (1 GHz, 7 threads), both with SIGNOFF PASS at all
four levels, and the integration notes, class tables and recorded figures
were written from those builds.

=============================== ================= =================
Top, release 1.4 / 1.4.1        850 MHz           1 GHz
=============================== ================= =================
synthesized cells               10,133 / 10,342   10,406 / 10,053
setup at SS (sign-off)          +124.1 / +144.1   +52.7 / +59.2
hold at FF (sign-off)           +4.2 / +5.2       +4.0 / +5.1
hold buffers                    570 / 598         510 / 238
cluster standard-cell power     36.33 / 36.20     43.83 / 43.94
(mW)
cluster standard-cell area      12,413 / 12,427   12,872 / 12,827
(um2)
flat setup at SS                +55.2 / +55.2     +14.0 / +22.6
flat hold at FF                 +4.2 / +5.2       +4.0 / +5.0
=============================== ================= =================

Every recovery target against base revision 2 is met in both grades
(``doc/baseline/recovery.rst``, ``doc/baseline/1g/recovery.rst``). The 1 GHz
flat setup is again the output budget of ``scan_out[8]`` from ``u_tile3``
(R35), at +22.6 ps against the target of +25; sign-off reads that top at
+59.2 ps. The row stays in ``signoff/pending``, now under a key without a
colon.

At the top the mutants check draws 26 of 30 caught and 17 of 20 in control
logic, against bars of 26 and 14. The three control survivors are clock-gate
enables: ``drain_norm``'s front gate without its reset term, ``job_seq``'s gate
opened by a START in any state, and the row-read gate of
``u_tile1.u_acc_store`` held open. A copy
of ``drain_norm`` with the first of these passed the new bench too.

Release runs
------------

The first release runs, in fresh clones of ``f7a3b55``, passed every level
and every step at 850 MHz, and at 1 GHz failed ``reset-sim-rejects`` alone:
the 1 GHz top's synthesis had merged the reset into an AO332 on three pins and
an AND4 on a fourth in the cone of ``u_job_seq.state[0]``, and the fault tied
only the nearest pin::

  netlist_fault: AO332x1_ASAP7_75t_R _12813_ pin A1, in the cone of u_job_seq.state[0]$_DFF_P_ (through u_job_seq.state[0]$_DFF_P_), tied to 1, its level out of reset
  RESET PASS

``scripts/netlist_fault.py`` now ties every reset input of the register's
cone, and the bad case fails at both grades (four pins at 1 GHz, two at
850 MHz, ``RESET FAIL: 59 cycles with an unknown control output``).

The release runs then ran in fresh clones of ``d6b3a56``, built from empty,
the 850 MHz grade on 8 threads and the 1 GHz grade on 7, side by side from
23:24 to 23:58. ``make signoff`` and ``make signoff GRADE=1g`` both exited 0::

  SIGNOFF PASS dpu_tile: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS dpu_cluster: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS dpu_tile-1g: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS dpu_cluster-1g: 30 passed; not applicable: lock, antenna, rebuilt, faults

``lock`` is not applicable in a clone outside the project's own folder;
``signoff lock`` passes in the project. Every final DEF equals the recording
builds' line for line, and the tiles' equal release 1.4's. From the runs::

  ir_sum: VDD: 0.332 + 1.123 = 1.455% (at most 2%)
  ir_sum: VSS: 0.243 + 1.369 = 1.612% (at most 2%)
  ir_sum: VDD: 0.236 + 0.644 = 0.880% (at most 2%)
  ir_sum: VSS: 0.246 + 0.927 = 1.173% (at most 2%)
  ir_scaled: dpu_tile VDD: sign-off 0.236% (1.650 mV), at the scaled macro power at most 0.277% (limit 0.5%)
  ir_scaled: dpu_tile VSS: sign-off 0.246% (1.720 mV), at the scaled macro power at most 0.289% (limit 0.5%)
  flat SS setup: wns +55.2 ps, tns 0.0 ps; sign-off top +144.1 ps, tile +55.2 ps
  flat FF hold: wns +5.2 ps, tns 0.0 ps; sign-off top +5.2 ps, tile +6.2 ps
  flat SS setup: wns +22.6 ps, tns 0.0 ps; sign-off top +59.2 ps, tile +43.4 ps
  flat FF hold: wns +5.0 ps, tns 0.0 ps; sign-off top +5.1 ps, tile +4.3 ps
  shift: worst shift-mode path: setup slack 414.9 ps, u_reg_port.addr_held[2]$_DFF_P_/QN (cfg_clk) -> u_job_seq.row[4]$_DFFE_PP_/D (clk)
  shift: worst shift-mode path: setup slack 168.3 ps, u_reg_port.addr_held[3]$_DFF_P_/QN (cfg_clk) -> u_job_seq.row[1]$_DFFE_PP_/D (clk)

The tops' final global routes leave 3 tracks of overflow on 3 gcell edges
(850 MHz) and 1 on 1 edge (1 GHz), which detailed routing clears, with no
violation from the router or the deck. Release 1.4's tops, rebuilt from
``88e67e7``, leave 1 and 1 track, though run record 014's rows give 0.

Port skew at the top is 41.9 ps (850 MHz, bound 58.8) and 38.3 ps (1 GHz,
bound 50). The 1 GHz shift-mode crossing bound fell from +352.9 ps in release
1.4 to +168.3 ps. It now runs from the held address into the sequencer's row
counter, a path that read +392.4 ps in release 1.4, under the 1 ns bound of the
crossing; the cause of the change was not traced.

CI (``.ci/run`` with an empty ``HOME``) passed 24 of 24 steps in 284 s in a
fresh clone of ``d6b3a56``, after the release runs, with the new step
``short_resets`` in 9 s.

Not run: a bench of resets shorter than two edges, which the interface
forbids; crosstalk; and the cycle counts of the documents beyond the one-off
sweep above.
