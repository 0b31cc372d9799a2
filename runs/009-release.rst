Release 1.0
===========

Release 1.0 is commit ``2aea57b``, which the repository carries no tag for. Its
design, constraints and flow are those of ``3253a25`` (runs/008), and it adds
the record of that build's figures, the generated integration notes and the
release documents.
``make signoff`` in a clean checkout of ``2aea57b`` took 17 minutes on 8
threads and ended::

  signoff run signoff/dpu_tile.toml --release --out build/signoff/dpu_tile
  SIGNOFF PASS dpu_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff run signoff/dpu_cluster.toml --release --out build/signoff_top
  SIGNOFF PASS dpu_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  ir_sum: VDD: 0.422 + 1.140 = 1.562% (at most 2%)
  ir_sum: VSS: 0.366 + 1.390 = 1.756% (at most 2%)
  row_switch_latency: 38 row-switch reads measured in build/tile_unit/sim.log: 38 at 4 cycles
  reset_paths: passed, rst_n and cfg_rst_n reach only the first register of their synchronizers
  handoff_manifest: build/handoff/dpu_tile/MANIFEST, 14 files, 101886658 bytes
  handoff_manifest: build/handoff/dpu_cluster/MANIFEST, 15 files, 169020858 bytes
  integration notes in doc/integration match the build

Both runs applied the release bars with nothing pending, and ``record``
passed against ``runs/signoff.csv``, so every recorded figure lies within the
record's tolerance of the README's. The target, SLVT, channel and IR-sum
checks passed too. In the same checkout ``make flat-timing gate-sims
mutant-checks mutant-rejects`` gave::

  flat SS setup: wns +61.3 ps, tns 0.0 ps; sign-off top +100.5 ps, tile +61.7 ps
  flat FF hold: wns +7.9 ps, tns 0.0 ps; sign-off top +7.6 ps, tile +6.8 ps
  SCAN PASS: 10 chains
  RESET PASS

with the mutant survivors' proof, unit-bench case and bound checks passing and
each of their bad copies failing. CI (``.ci/run`` with an empty ``HOME``, in a
fresh clone of ``2aea57b``) passed 14 of 14 steps in 600 s.

Not run for the release: any check of the memory macros beyond the kit's
typical-only views, and a proof of the four mutant survivors that bound checks
settle.
