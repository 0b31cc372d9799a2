Bench, mutants and gate-level runs
==================================

The top's bench (``dpu_tb``, ten runs) was first run on the landed RTL through
sign-off's bench check, then its mutants, and at the end the gate-level runs
from random starts on both netlists. Each step found something.

Register reads during a core reset
----------------------------------

The first bench run failed one of its ten runs::

  fail run/test=reset_cfg: BENCH FAIL: core reset 6 clk cycles into a ROWS read
  (acknowledged before the reset ended): read data 00000000, expected 00000065

The register port samples the core reset through two registers before it
stops taking requests, so that an asynchronous reset never cuts into its
acknowledge flag. A request taken in those two cycles read a register file
that the core reset had already cleared. The register file now takes the same
late copy of the reset, so such a request completes against the registers as
they were, and the interface document says so. All ten runs then passed, in
24 s together, with ``FIGURE pass_cycles 32813``.

Mutants
-------

At the top the benches caught 24 of 30 mutants drawn over all modules, under
the bar of 26, and 18 of 20 in control logic. Two survivors had a behaviour
that the specification left open, so it was fixed there and a test added:

- A request synchronizer left out of the register-port reset let the core
  take a request after the host's port had been reset. The interface document
  now states that a register-port reset raised before the core can have taken
  a request drops it, and ``reset_cfg`` checks that the write is not done.
- A reset synchronizer that ignores ``test_mode`` only delays the release. The
  interface document now states that in test mode a reset acts directly and
  synchronously, so a pulse that spans no clock edge does not reach the
  domain, and ``reset_cfg`` checks that an acknowledged access survives such a
  pulse.

Both mutants were applied by hand and each made ``reset_cfg`` fail. The run
then caught 26 of 30 (87%). The four survivors change no output, and no test
can catch them:

============================================ ====================================
Survivor                                     Why no output changes
============================================ ====================================
``job_seq.sv:169``, reset value of ``pass``  START loads ``pass`` before any use
``job_seq.sv:146``, arm of ``pass_next``     that arm leaves ``pass_next`` as it is
``clock_gate.sv:8``, test enable inverted    only clocks a macro's write port
on one write port                            while its write enable is low
``mul.sv:106``, zero test of one weight      only moves the negative-zero flag
                                             of a nonzero negative product, and
                                             a record holding such a product can
                                             never drain to zero
============================================ ====================================

The tile's own draw caught 28 of 30 (93%) once the ``specials`` run took every
lane through NaN, infinity and signed zero on both operands.

Gate-level runs from random starts
----------------------------------

The cluster's gate-level runs failed 19 of 20 and then 1 of 20, on the
synthesized and the final netlist alike, though every RTL run passed::

  fail synth/test=workload: fails from seed2, seed3, ones: %Error: wt_store.sv:59:
  Assertion failed in dpu_tb.dut.u_u_tile2.u_wt_store: weight write and chunk read in one beat
  fail final/test=reset_core: fails from seed1, seed2, seed3, ones: %Error: wt_store.sv:69: ...

At the top the tiles are simulated as their RTL, with their assertions. From a
random start a tile's registered reset can begin inactive while the top's
registers drive a weight write and a chunk read together, and in
``reset_core`` a scan shift inside the reset leaves arbitrary values in the
top's registers. The tile's hazard checks now start at a reset and stand down
while ``scan_en`` is high. Their flag has no other load, so synthesis drops it
and the netlist keeps its 2,985 registers. All 20 runs then passed.

Not checked: the surviving mutants were argued from the RTL, not proved; the
sign-off's own proof did not decide them within its time.
