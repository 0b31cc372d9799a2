Flat timing across the hierarchy
================================

The routed cluster was timed flat at SS, TT and FF with ``make flat-timing``.
The top's netlist and SPEF come from its first sign-off run (run 003,
``build/signoff_top``) and the tile's from its sign-off run
(``build/signoff_tile``). The four tile copies are linked to the tile's routed
netlist, each is given the tile's SPEF with ``read_spef -path``, and the top's
functional SDC is read with propagated clocks. Each corner runs in a session of
its own, and all nine sessions (three corners, the flat cluster and each level
alone) took 14 s. Every net is annotated except the outputs of tie cells and 24
unread ``cfg_wdata`` ports (140 drivers), and no net across the tile boundary
is left partly annotated.

Timer
-----

The layout tool's timer reads some setup paths more pessimistically than the
sign-off timer. On the sign-off runs' own netlists and SPEF, the tile's worst
setup path reads +47.8 ps against +55.0 ps at sign-off, and the top's +140.6 ps
against +151.9 ps. Hold agrees within 0.6 ps. Each level was therefore also
timed alone in the same session setup, and the flat figures are compared with
those as well as with sign-off's. ``tools/README.rst`` gives the details.

Results
-------

Slacks in ps. TNS is 0 in every flat session.

====== ====== ======== ========= ========= ============ ============
Corner Check  Flat     Top alone Tile      Top sign-off Tile
                                 alone                  sign-off
====== ====== ======== ========= ========= ============ ============
SS     setup  +47.8    +140.6    +47.8     +151.9       +55.0
SS     hold   +17.2    +29.1     +25.7     +29.1        +25.7
TT     setup  +291.9   +296.4    +297.2    +317.1       +297.9
TT     hold   +6.2     +15.1     +13.1     +15.2        +13.7
FF     setup  +372.4   +377.8    +332.1    +389.5       +332.4
FF     hold   +0.7     +6.5      +5.9      +6.6         +6.1
====== ====== ======== ========= ========= ============ ============

The flat setup WNS at SS is the tile's own worst path (``u_mul`` exponent to
``u_align_csa.g_col[0].shift_q[15]``), which reads the same flat as alone. Its
register-to-register paths inside the tiles read the same flat as alone at
every corner, to 0.1 ps, so no hold is lost inside the block (FF +7.8 ps both
ways).

The flat hold WNS at every corner is the operand-link input ``op_data[202]``
into ``u_op_rx.data0[202]``, not a path across the boundary. The port budgets
of the SDC are taken against the register nearest the mean clock arrival, and
in the flat design that mean includes the tiles' 11,940 registers. The
reference register moves from ``u_drain_norm.g_lane[0].msb1[5]`` to a tile
register clocked 12.0, 8.9 and 5.7 ps earlier at SS, TT and FF, and the input's
hold slack falls by the same amounts. Flat, that input holds with 0.7 ps.

Boundary
--------

The paths from top registers into the tile registers and back, flat and as
the top's own timing reads them through the tile's views:

=================== ============ ============ ============ ============
Paths               SS setup     SS setup     FF hold      FF hold
                    flat         views        flat         views
=================== ============ ============ ============ ============
Top into tiles      +541.1       +540.4       +57.4        +57.8
Tiles out to top    +221.0       +213.8       +72.4        +75.9
=================== ============ ============ ============ ============

::

  FF hold   +57.4  u_bcast.tile_bc_row[7] -> u_tile1/row[0]
                   launch clock 184.7 ps, capture clock 212.6 ps
  FF hold   +72.4  u_tile2/u_acc_store.read_q[48] -> u_drain_norm.cap_data[48]
                   launch clock 187.9 ps, capture clock 219.8 ps
  SS setup +221.0  u_tile0/u_acc_store.drain_valid -> u_drain_norm.cap_data[145]
                   data arrival 1206.3 ps, capture clock 1504.2 ps
  SS setup +541.1  u_bcast.tile_dr_req[3] -> u_tile3/drain0

Hold across the boundary is set by clock skew. A tile's input registers are
clocked 28 ps after the ``u_bcast`` register that launches into them, inside
the 30 ps that the specification budgets, and the path of clock-to-output, the
top's inverter and the tile's input and hold buffers takes 92 ps. Leaving the
tiles, the ``u_drain_norm`` capture registers sit behind their clock gate 32 ps
after the tile's read registers. The worst setup across the boundary is
``drain_valid`` of ``u_tile0``, which crosses to the capture select of
``u_drain_norm`` and fans out through a buffer to 41 loads. Slews of about
100 ps on that net leave 221 ps.

The tile views track flat timing. They read the boundary within 0.7 ps for
paths into the tiles, 7.2 ps pessimistically for setup out of them and 3.5 ps
optimistically for hold out of them. The views were written without the
driving cell on ``clk``, which would have added 25 ps to every arc.

Failing input
-------------

``make flat-timing-bad`` gives ``u_tile2`` a copy of the tile's FF SPEF in
which the ``clk`` net from the pin to the first tree buffer has five times its
resistance and capacitance. That tile's registers are then clocked about
120 ps late, and all 285 wires into it fail hold::

  flat FF hold: wns -60.3 ps, tns -13625.4 ps; sign-off top +6.6 ps, tile +6.1 ps
  flat FF hold into tiles: wns -60.3 ps, tns -13616.1 ps, 285 failing
  flat FF hold u_tile2: into -60.3 ps, out +179.6 ps
  flat FF: FAIL in 3 s
  make: *** [tools/flat.mk:52: flat-timing-bad] Error 1

``make flat-timing-rejects`` passes only on that failure.

Not checked
-----------

- The shift mode was not timed flat.
- The thin flat hold on ``op_data[202]`` comes from the reference of the port
  budgets and not from the layout. It is not judged apart from the rest.
- OpenROAD, whose timer reproduces sign-off's slack on the tile alone, left
  the boundary nets partly annotated with ``link_design -hier`` and was not
  used. The flat run was not repeated in OpenSTA.
