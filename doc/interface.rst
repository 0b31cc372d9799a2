========================
Parinacota-DPU interface
========================

``dpu_cluster`` connects to the cluster's network interface through two
valid/ready links on its south edge, a 256-bit operand link that brings
weights and activations and a 128-bit result link that returns the sums. Both
run on ``clk`` at 850 MHz. A 32-bit register port with a four-phase handshake
on ``cfg_clk`` (100 MHz, asynchronous to ``clk``) sits on the west edge with
the test ports. The arithmetic that defines the sums is given in the
specification (``specification.rst``).


Ports
=====

dpu_cluster
-----------

.. list-table::
   :header-rows: 1
   :widths: 14 6 7 10 63

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 850 MHz (1.176 ns).
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, active low, asynchronous to ``clk``. Asserted and released
       through a two-register synchronizer in ``clk``.
   * - ``cfg_clk``
     - in
     - 1
     -
     - Register-port clock, 100 MHz, asynchronous to ``clk``.
   * - ``cfg_rst_n``
     - in
     - 1
     -
     - Register-port reset, active low, asynchronous to both clocks.
       Asserted and released through two-register synchronizers in
       ``cfg_clk`` and in ``clk``.
   * - ``op_valid``
     - in
     - 1
     - ``clk``
     - Operand beat valid.
   * - ``op_ready``
     - out
     - 1
     - ``clk``
     - Operand beat ready, from a register.
   * - ``op_kind``
     - in
     - 1
     - ``clk``
     - 1 for a weight beat, 0 for an activation beat.
   * - ``op_data``
     - in
     - 256
     - ``clk``
     - Operand beat payload.
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - Result beat valid, from a register.
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - Result beat ready.
   * - ``res_data``
     - out
     - 128
     - ``clk``
     - Result beat payload, from a register.
   * - ``cfg_req``
     - in
     - 1
     - ``cfg_clk``
     - Request of the four-phase handshake.
   * - ``cfg_we``
     - in
     - 1
     - ``cfg_clk``
     - 1 for a write, 0 for a read.
   * - ``cfg_addr``
     - in
     - 4
     - ``cfg_clk``
     - Word address.
   * - ``cfg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - Write data.
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - Acknowledge, from a register.
   * - ``cfg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - Read data, from a register, valid while ``cfg_ack`` is high after a
       read.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode.
   * - ``test_mode``
     - in
     - 1
     -
     - 1 in scan modes. Bypasses the reset synchronizers.
   * - ``scan_in``
     - in
     - 10
     -
     - Scan chain inputs, numbered as in `Scan chains`_.
   * - ``scan_out``
     - out
     - 10
     -
     - Scan chain outputs, same numbering.

dpu_tile
--------

The tile runs on ``clk`` alone. Every input is registered at S0 inside the
tile and every output comes from a register. The cycle timing of the tile's
ports is given with the pipeline in the specification.

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 71

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - Core reset, already synchronized and registered by the top, used
       synchronously.
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - As at the top.
   * - ``scan_in``
     - in
     - 2
     - Tile scan chains 0 and 1.
   * - ``scan_out``
     - out
     - 2
     - Tile scan chains 0 and 1, tied to 0 in the RTL.
   * - ``bc_valid``
     - in
     - 1
     - An activation vector is broadcast in this beat.
   * - ``bc_first``
     - in
     - 1
     - First chunk of a row. Outside the first pass it starts the row-switch
       read of the parked record.
   * - ``bc_last``
     - in
     - 1
     - Last chunk of a row. The record is written back after it.
   * - ``bc_pass_first``
     - in
     - 1
     - First pass of a job. The row starts from the identity record instead
       of the parked one.
   * - ``bc_chunk``
     - in
     - 8
     - Chunk index, which is the weight entry to read. With ``wt_we`` it is
       the weight entry to write.
   * - ``bc_row``
     - in
     - 7
     - Row index.
   * - ``bc_data``
     - in
     - 256
     - Activation vector in bits [127:0] with ``bc_valid``, the whole weight
       entry with ``wt_we``.
   * - ``wt_we``
     - in
     - 1
     - Write ``bc_data`` into weight entry ``bc_chunk``. Not asserted together
       with ``bc_valid``.
   * - ``dr_req``
     - in
     - 1
     - Drain read of row ``dr_row``. Not asserted in a beat with ``bc_valid``
       and ``bc_first``.
   * - ``dr_row``
     - in
     - 7
     - Row to drain.
   * - ``wb_done``
     - out
     - 1
     - One-cycle pulse for every completed write-back of a row, in row order.
   * - ``dr_valid``
     - out
     - 1
     - Drain data valid.
   * - ``dr_data``
     - out
     - 192
     - Row record of the requested row, {column 1 record, column 0 record}.


Pin order
=========

The network interface is held to the south-edge order of the cluster. Pins are
listed from west to east, and bus bits in ascending order.

.. list-table:: dpu_cluster, south edge
   :header-rows: 1
   :widths: 20 80

   * - position
     - pin
   * - 0 to 255
     - ``op_data[0]`` to ``op_data[255]``
   * - 256
     - ``op_kind``
   * - 257
     - ``op_valid``
   * - 258
     - ``op_ready``
   * - 259
     - ``clk``
   * - 260
     - ``rst_n``
   * - 261 to 388
     - ``res_data[0]`` to ``res_data[127]``
   * - 389
     - ``res_valid``
   * - 390
     - ``res_ready``

The 391 pins sit in the middle of the edge. The west edge carries, from south
to north and with bus bits in ascending order, ``cfg_clk``, ``cfg_rst_n``,
``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``,
``cfg_rdata``, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``. The
north and east edges have no signal pins.

A tile takes every signal on its south edge, in the order of the top's buses,
so that the top's wires run straight north. The broadcast bus comes first,
data bits in order and then its control, followed by the clock and reset, the
drain signals and the test pins.

.. list-table:: dpu_tile, south edge
   :header-rows: 1
   :widths: 20 80

   * - position
     - pin
   * - 0 to 255
     - ``bc_data[0]`` to ``bc_data[255]``
   * - 256
     - ``bc_valid``
   * - 257
     - ``bc_first``
   * - 258
     - ``bc_last``
   * - 259
     - ``bc_pass_first``
   * - 260
     - ``wt_we``
   * - 261 to 268
     - ``bc_chunk[0]`` to ``bc_chunk[7]``
   * - 269 to 275
     - ``bc_row[0]`` to ``bc_row[6]``
   * - 276
     - ``clk``
   * - 277
     - ``rst_n``
   * - 278
     - ``dr_req``
   * - 279 to 285
     - ``dr_row[0]`` to ``dr_row[6]``
   * - 286
     - ``wb_done``
   * - 287
     - ``dr_valid``
   * - 288 to 479
     - ``dr_data[0]`` to ``dr_data[191]``
   * - 480
     - ``scan_en``
   * - 481
     - ``test_mode``
   * - 482, 483
     - ``scan_in[0]``, ``scan_in[1]``
   * - 484, 485
     - ``scan_out[0]``, ``scan_out[1]``


Operand link
============

A beat is transferred at a rising edge of ``clk`` at which ``op_valid`` and
``op_ready`` are both high. ``op_ready`` comes from a register and depends on
internal state only, so there is no path from ``op_valid`` or ``op_kind`` to
``op_ready``. The sender need not hold ``op_valid`` until a transfer, and
``op_kind`` and ``op_data`` are sampled only at a transfer.

``op_ready`` is low while the core is in reset and from reset until the first
START. After a job's last beat it falls once that beat has been written into
``act_buf``, which takes up to three cycles, or longer while the job's first
broadcast waits for the previous drain. It falls in the cycle after one more
beat has been transferred, and it stays low until the next START. While a job
expects further beats, ``op_ready`` may still be low for a while, for
example when ``act_buf`` is full, or when the weight beats of the next pass
wait until the last vector of the current pass has been broadcast.

Because ``op_ready`` comes from a register and the link has a skid buffer of
two beats, at most one beat can be transferred after the last beat of a job,
before ``op_ready`` falls. That beat is held and taken as the first beat of the
next job. A weight beat then starts the next job's weight load, and an
activation beat is discarded with KIND_ERR when the next START is written.

A vector is eight BF16 values, element j in bits [16j+15:16j].

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - beat
     - payload
   * - activation (``op_kind`` = 0)
     - Activation beat m of a pass holds vector 2m in ``op_data[127:0]`` and
       vector 2m+1 in ``op_data[255:128]``. The pass streams vectors
       n = r x KC + c for row r and chunk c, n = 0 to R x KC - 1, and element
       j of vector n is a[r][8c+j]. When R x KC is odd the upper half of the
       last beat is ignored.
   * - weight (``op_kind`` = 1)
     - Weight beat b = 0 to 1,023 of a load goes to tile t = b[9:8], entry
       e = b[7:0]. Bits [128 col + 16j + 15 : 128 col + 16j] hold weight
       w[8e+j][2t+col], for k index 8e+j and output column g = 2t+col.

Throughout a job the cluster expects beats in a fixed order (see `Job
sequence`_). A beat whose ``op_kind`` is not the kind expected next is
transferred and discarded. It sets STATUS.KIND_ERR and advances nothing, so the
next beat is expected to be of the same kind as before. KIND_ERR is set when the
beat leaves the skid buffer, after the beats ahead of it.


Result link
===========

A beat is transferred at a rising edge of ``clk`` at which ``res_valid`` and
``res_ready`` are both high. ``res_valid`` and ``res_data`` come from
registers. Once ``res_valid`` is high it stays high, with ``res_data`` stable,
until the beat is transferred. The only exception is a core reset, which drops
``res_valid`` and discards the beat. ``res_valid`` is low while the core is in
reset. ``res_ready`` may change in any cycle.

Every sum is 64 bits, {tail[31:0], head[31:0]}, with the head in the low half.
A job returns 4 x R beats, rows r = 0 to R-1 in order and four beats per row.
Beat q of row r holds output columns 2q and 2q+1, which are the two columns of
tile q.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``res_data`` bits
     - content of beat q of row r
   * - [31:0]
     - head of column 2q
   * - [63:32]
     - tail of column 2q
   * - [95:64]
     - head of column 2q+1
   * - [127:96]
     - tail of column 2q+1

Output column g of row r is the sum over every pass p and every k of
a_p[r][k] x w_p[k][g], where a_p and w_p are the activations and weights of
pass p, formed in the fixed order of the hardware and converted as the
specification gives.


Register port
=============

Handshake
---------

The port uses a four-phase request and acknowledge on ``cfg_clk``.

1. The host drives ``cfg_addr``, ``cfg_we`` and ``cfg_wdata`` and then raises
   ``cfg_req``. It holds all four stable until it sees ``cfg_ack`` high.
2. The port performs the access and raises ``cfg_ack``. After a read,
   ``cfg_rdata`` holds the read data for as long as ``cfg_ack`` is high.
3. The host drops ``cfg_req``.
4. The port drops ``cfg_ack``. The host waits for ``cfg_ack`` low before its
   next request.

``cfg_rdata`` is unspecified after a write and while ``cfg_ack`` is low.
``cfg_clk`` may stop while ``cfg_req`` and ``cfg_ack`` are both low.

Inside the port, ``cfg_req`` passes a two-register synchronizer into ``clk``.
The core performs the access in the ``clk`` cycle in which the synchronized
request is high and its acknowledge flag is low, using ``cfg_addr``, ``cfg_we``
and ``cfg_wdata`` as the host holds them. In that cycle it loads a read-data
holding register and sets the flag. The flag passes a two-register
synchronizer into ``cfg_clk`` and then the ``cfg_ack`` register, and
``cfg_rdata`` is loaded from the holding register as ``cfg_ack`` rises. The
fall of ``cfg_req`` travels the same way and clears the flag. Outside a reset,
``cfg_ack`` rises within 6 ``cfg_clk`` cycles of the rise of ``cfg_req`` and
falls within 6 cycles of its fall, so a whole access takes at most 12
``cfg_clk`` cycles plus the host's own reaction.

Registers
---------

Every register is 32 bits and unused bits read 0. All registers except ID and
REV are reset to 0 by the core reset. ID and REV are constants that neither
reset changes.

.. list-table::
   :header-rows: 1
   :widths: 7 11 10 14 58

   * - addr
     - name
     - access
     - bits
     - description
   * - 0
     - CTRL
     - W
     - [0] START
     - Writing 1 starts a job if STATUS.BUSY is 0, and is ignored otherwise.
       Reads 0.
   * - 1
     - ROWS
     - RW
     - [6:0]
     - R - 1, rows per pass.
   * - 2
     - CHUNKS
     - RW
     - [7:0]
     - KC - 1, chunks per row (K = 8 x KC per pass).
   * - 3
     - PASSES
     - RW
     - [3:0]
     - P - 1, passes per job.
   * - 4
     - STATUS
     - R, W1C
     - [0] BUSY
     - From START until the last activation beat of the last pass has been
       broadcast.
   * -
     -
     -
     - [1] DRAIN
     - Some row of a started job has not yet been read by the drain.
   * -
     -
     -
     - [2] KIND_ERR
     - A beat of the wrong kind was discarded. Sticky, cleared by writing 1.
   * -
     -
     -
     - [3] START_LOST
     - A START was written while BUSY was 1 and ignored. Sticky, cleared by
       writing 1, reset value 0. Present in base revision 2 at every metal
       revision, and in release 1.3.
   * - 5
     - JOBS
     - R
     - [15:0]
     - Jobs whose last sum has entered the result buffer since the core
       reset. Wraps from 65,535 to 0.
   * - 6
     - ID
     - R
     - [31:0]
     - 32'h5044_5055.
   * - 7
     - REV
     - R
     - [15:8] BASE
     - Base revision, set in the RTL. 8'd2, and 8'd1 in releases 1.2 and
       1.3.
   * -
     -
     -
     - [7:0] METAL
     - Metal revision, read from tie cells. 8'd0 in base revision 2, 8'd0
       in release 1.2 and 8'd1 in release 1.3.
   * - 8 to 15
     -
     -
     -
     - Read 0, writes ignored.

Writes to read-only registers and bits are ignored.

REV reads 32'h0000_0200 in base revision 2 at metal revision 0,
32'h0000_0100 in release 1.2 and 32'h0000_0101 in release 1.3. Releases 1.0
and 1.1 have no REV and read 0 at address 7. Each bit of METAL is driven by
one of a pair of tie cells, one tied high and one tied low, and both cells of every pair are placed. A
metal-only change can then set a new metal revision by moving a bit's
connection to the other cell of its pair.

START_LOST is set in the ``clk`` cycle in which a START is written while BUSY
is 1, which is exactly when the START is ignored. It stays set through later
accesses and later jobs until the host writes 1 to STATUS[3]. Writing 0 to the
bit leaves it as it is. The core reset clears it, and a register-port reset
alone keeps it. START_LOST is part of base revision 2 at every metal
revision. Release 1.2 and earlier have no START_LOST and read STATUS[3] as 0,
so software checks REV before it relies on the bit.

Metal revision 1 was first set by a rehearsal of the metal-only flow on release
1.2. That rehearsal is a record of the flow and was never released. Release
1.3 takes metal revision 1, so REV 32'h0000_0101 always means release 1.3.


Job sequence
============

1. The host writes ROWS, CHUNKS and PASSES, reads STATUS.BUSY = 0 and writes
   CTRL.START. The START latches R, KC and P and sets BUSY and DRAIN.
2. For each pass p = 0 to P-1 the network interface sends one weight load of
   exactly 1,024 weight beats and then ceil(R x KC / 2) activation beats. The
   activations of pass p are multiplied by the weights of load p.
3. BUSY falls once the last activation beat of the last pass has been
   broadcast. A new START is accepted from then on. When the job's first
   broadcast did not wait for an earlier drain, BUSY falls within 128 cycles
   of the transfer of its last beat (the lead-in bound of the specification).
4. In the last pass each row is drained as soon as all four tiles have written
   it back, and its four result beats follow in row order. DRAIN falls when
   the drain has read the job's last row, and JOBS counts up when the job's
   last sum has entered the result buffer.

The results of one job leave before those of the next. A job is identified on
the result link only by its order and its 4 x R beats.


Contention
==========

The table gives the outcome wherever two requests can meet on one register,
one resource or one row, or states that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - ROWS, CHUNKS or PASSES written during a job
     - The value is stored and reads back, but only the next START uses it.
   * - START while BUSY = 1
     - Ignored, and START_LOST is set.
   * - START in the ``clk`` cycle in which BUSY falls
     - Exactly one of two things happens. Either the START starts a job, or it
       is ignored and START_LOST is set. A host reads BUSY = 0 before it
       writes START.
   * - KIND_ERR cleared in the cycle in which a wrong-kind beat sets it
     - The bit stays set.
   * - START_LOST cleared in the cycle in which a lost START sets it
     - The bit stays set. The port performs one access at a time, so a START
       and a write to STATUS never reach the register file in the same cycle
       through it.
   * - STATUS or JOBS read in the cycle in which it changes
     - The order is free. The read returns the value before or after the
       change.
   * - beat of the wrong kind during a job
     - Transferred, discarded, KIND_ERR set, and nothing advances.
   * - beat offered while the cluster is idle
     - Not transferred, because ``op_ready`` is low.
   * - beat offered right after the last beat of a job
     - At most one is transferred, and it is taken as the first beat of the
       next job (see `Operand link`_).
   * - drain read against the write-back of the same row
     - The row is drained only after all four tiles have reported its
       write-back in the last pass, so the drain returns the final sum.
   * - drain read against a row-switch read in a tile
     - The row-switch read takes the cycle and the drain read follows later.
       Neither delays the broadcast.
   * - new job against an unfinished drain of the previous job
     - The new job's weight load proceeds. Its first broadcast waits until
       every row of the previous job has been drained.
   * - ``res_ready`` low while rows finish
     - The result buffer fills, the drain stops and finished rows wait in the
       accumulator SRAM. The broadcast of the current job goes on, and only
       the first broadcast of the next job waits. ``op_ready`` then falls
       after the next job's weight load and at most 258 of its activation
       beats, so the network interface must take result beats without waiting
       for its operand beats to be accepted.


Resets
======

No port transfers anything while the logic behind it is in reset. Each reset
enters each clock domain that uses it through two registers, for its assertion
as well as its release. The tiles take the core reset two registers later than
the top's units, and the top's units stay in reset until the tiles leave it,
so every register of a domain leaves reset at the same edge. A reset must be
held low for at least two rising edges of every clock that samples it, and
those clocks must run.

Core reset alone
----------------

Let edge k be the first rising edge of ``clk`` at which ``rst_n`` is sampled
low, and edge j the first at which it is sampled high again. The synchronized
core reset is asserted just after edge k+1. From then on ``op_ready`` and
``res_valid`` are low, and from edge k+2 the job, ``act_buf``, ``res_buf`` and
the register file, START_LOST included, are cleared. The tiles are cleared from
edge k+4 on, through the top's reset register and their own input register. Every
register of the core is cleared for the last time at edge j+3, or j+4 when edge
j falls in the synchronizer's sampling window, and the core works normally from
the edge after that. Every beat of the interrupted job is lost,
including beats transferred at edges k and k+1, and so is every result beat
not transferred by edge k+1. The network interface starts again with a new job.

The register port takes the same synchronized core reset. A request that the
core side takes at edge k+1 or earlier is performed and acknowledged normally,
and its read data is the registers as they were before the reset. A request
not taken by then stays unacknowledged until the core reset ends, and is then
performed on the cleared register file. An access that the core side has
already acknowledged completes with its data, because the core-side
acknowledge flag and the read-data holding register are not cleared by the core
reset. They are cleared only by the register-port reset and by the handshake.

After the core reset ends the cluster is idle, with ``op_ready`` and
``res_valid`` low until a START and its results. A register request in the
first ``cfg_clk`` cycle after the end of the reset is served normally.

Register-port reset alone
-------------------------

Let edge k be the first rising edge of ``cfg_clk`` at which ``cfg_rst_n`` is
sampled low, and edge j the first at which it is sampled high again.
``cfg_ack`` falls just after edge k+1, and the ``cfg_clk`` logic of the port is
cleared from edge k+2 to edge j+1, or j+2 when edge j falls in the
synchronizer's sampling window. The copy of the reset in ``clk``, taken through
its own two registers, clears the core-side acknowledge flag and holding
register. It is asserted just after the second ``clk`` edge that samples
``cfg_rst_n`` low, and released just after the second or third ``clk`` edge
that follows the last of those ``cfg_clk`` edges, so a request registered
before the reset is never taken after it. The request in progress is
abandoned. The core takes a request no earlier than the second ``clk`` edge
after the ``cfg_clk`` edge that samples ``cfg_req`` high. A register-port reset
whose copy in ``clk`` is asserted before then drops the request, which is never
performed. Once the core may have taken it, a write may or may not have taken
effect, and read data is lost.
The core, the register file and the job carry on, and both links are not
affected. In particular KIND_ERR and START_LOST keep their values.

While the port is in reset ``cfg_req`` is ignored. A request sampled in the
first ``cfg_clk`` cycle after the reset ends is served normally, and a
``cfg_req`` that is held high across the end of the reset is served as a new
request.


Integration notes
=================

The chip places ``dpu_cluster`` as a hard block, 1,024 times. Every figure in
the tables of this chapter is written from the routed layouts, views and
sign-off reports of the tile and the top by ``make integration-notes``, and
``make integration-notes-check`` fails when the committed tables no longer
match the build. Paths in the tables are relative to the build folder, and
those of the macros to the kit.

Outline and pins
----------------

The four tiles stand along the north edge of the die, and the top logic fills
the strip below them. Signal pins sit on the south and west edges only. Along
an edge they alternate between two layers, and a pin on one layer lies within
a few nanometres of its neighbour on the other, so the pitch on each layer is
twice the mean spacing of the pins. The order of the pins is the one given
under `Pin order`_, and only their coordinates follow the floorplan.

.. include:: integration/outline.rst

.. include:: integration/pins.rst

Power
-----

The cluster has one supply, ``VDD`` and ``VSS``, and no power domains. The
top's M7, M8 and M9 straps cover the whole die, and its M5 and M6 straps and
cell rails cover the strip below the tiles only. The M7 straps cross each
tile's M6 straps, which are the tile's supply pins, and join them. A tile's M5
straps are denser over its macros, because each macro draws its whole power
through the supply bars on its own M4.

.. include:: integration/grid.rst

The power analysis assumes that the chip feeds each rail from a square array
of bump pads, the ``VSS`` array offset by half a pitch in both directions from
the ``VDD`` array, and the two together centred on the die. Its sources are the
points where M9 straps pass under a pad, a few points along each strap, rather
than every strap.

The chip's grid must carry |cluster power| into each cluster
(|cluster current|), which is the power of the bench's workload at
|power corner|. The top's analysis counts each tile with the power of the
tile's own sign-off run. The static drop limit of 2% per rail is divided
between the levels, because their drops add. The tile's drop is counted from
ideal supplies at its M6 supply pins and the top's from ideal supplies at the
bump sources, so the chip's own grid and package up to the M9 straps are not
part of either.

.. include:: integration/power.rst

Clocks
------

``clk`` enters at position 259 of the south edge, between the two links, and
``cfg_clk`` on the west edge. In scan shift both run at 100 MHz with
``scan_en`` and ``test_mode`` high. The links and the register port are timed
against their own clocks as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ports
     - clock
     - input delay
     - output delay
   * - ``op_*``, ``res_*``
     - ``clk``
     - 530 ps
     - 470 ps
   * - ``cfg_*``
     - ``cfg_clk``
     - 5 ns
     - 5 ns

Inputs are assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and outputs to see
10 fF.

The delays count from the mean arrival of each clock at the cluster's
registers. On average the registers are clocked |clk insertion| after the
``clk`` pin, and |cfg_clk insertion| after the ``cfg_clk`` pin. The chip's
tree must therefore reach the ``clk`` pin of each cluster early by that
insertion delay, so that the chip's registers at either end of a link are
clocked with the cluster's. The tiles' registers are balanced against the
top's, and the last column gives how far they lie from the mean of the top's
registers. The Liberty views give the tree delay against the transition at the
pin (``min_clock_tree_path`` and ``max_clock_tree_path``), which the chip's
timing takes from them. From release 1.4 the registers that capture the
operand link, and the buffer memories that they write, hang on early branches
of the tree. At FF they are clocked about 25 ps (22 ps at 1 GHz) ahead of the
mean, and at every corner they stay within 5% of the period of it, so the link's
inputs hold with a minimum input delay of 0 at the mean arrival and the budgets
above are unchanged.

.. include:: integration/clocks.rst

Reset release
-------------

The synchronizer releases ``rst_n`` at the second rising edge of ``clk``
after it rises, or the third when the first edge falls in its sampling window.
The same count of edges applies to its assertion. The tiles follow two ``clk``
cycles later, through the top's reset register and their own input register,
and the top's units are held in reset for those two cycles as well, so the
whole core works normally from the third edge after the synchronizer's
release. ``cfg_rst_n`` is released at the second or third rising edge of
``cfg_clk``, and its copy in ``clk`` at the second or third edge of ``clk``
after that. With ``test_mode`` high the synchronizers are bypassed and both
resets follow their pins as synchronous resets of their domains, so a reset
pulse that spans no edge of a domain's clock does not reach that domain's
registers. The top's units and the tiles are then still cleared at the first
two ``clk`` edges after ``rst_n`` rises. The ports gated by a reset (``op_ready``, ``res_valid`` and
``cfg_ack``) then follow its pin while it is low.

Scan chains
-----------

The chains do not mix clock domains and shift at 100 MHz. A domain's registers
are split evenly over its chains, and the earlier chain takes the odd one.
Every scan register drives the next from its inverted output, and so do the
inverters that the layout leaves on some links, so a bit leaves a chain
inverted when the chain holds an odd number of inversions. The table is
traced through the routed netlists of both levels.

.. include:: integration/scan.rst

In the RTL the top's chains 0 and 1 are tied to 0 and the tile chains pass
through the tiles, whose ``scan_out`` is tied to 0. The registers become scan
registers after the floorplan, and the chains are stitched by location after
global placement.

Timing views
------------

Each level has a Liberty view and parasitics at each corner, written from its
routed layout with the functional mode's constraints. The tables list the
layout's own views, which the top's synthesis and layout read and which hold
the router's extraction. The hand-off's parasitics, timing views, abstract and
resolved constraints are written again from the extraction that sign-off runs,
with that extraction's parasitics read before and after the constraints. The scan shift mode has
no view, and is timed on the netlist with the parasitics and its own
constraints. The constraints of both modes take the mean clock arrival from a
helper of the sign-off command. The resolved constraints of the functional
mode (``LEVEL.func.resolved.sdc`` in the hand-off) hold its result as a
reference pin on every port and can be read without the helper. The shift mode
has no resolved copy, and its constraints need the helper.

.. include:: integration/views.rst

Tiles and macros
----------------

The tiles ``u_tile0`` to ``u_tile3`` are placed from west to east, and tile t
computes output columns 2t and 2t+1. Each tile holds four ``fakeram_256x64``
and six ``fakeregfile_64x64``, and the top holds six ``fakeram_256x64``. The
macros are taken from the kit's memory release by the build's memory list,
which leaves out the withdrawn ``fakeregfile_128x64``. They have no drawn
layout, and the GDS of both levels holds them as empty cells.

.. include:: integration/macros.rst

Hand-off
--------

``make handoff`` copies the routed results of each level into
``build/handoff/dpu_tile`` and ``build/handoff/dpu_cluster`` and writes a
``MANIFEST`` in each folder with the size in bytes and the SHA-256 of every
file. It reads the layouts as a full build left them. ``make handoff
HANDOFF_TOP=FOLDER HANDOFF=FOLDER`` hands off another routed top, such as one
changed in metal, beside the same tile. The manifest is written only after
every check below has passed, and each copy or check deletes it
first, so a folder without one is incomplete.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - content
   * - ``LEVEL.gds``
     - merged layout, the memory macros as empty cells
   * - ``LEVEL.lef``
     - abstract of the routed level
   * - ``LEVEL.v``
     - routed netlist
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing views, each corner written in a session of its own on the
       parasitics of sign-off's extraction
   * - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - parasitics from the extraction that sign-off runs, one extraction for
       every corner
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of the functional and the scan shift mode
   * - ``LEVEL.func.resolved.sdc``
     - constraints of the functional mode as the timer wrote them from the
       routed level, with the mean clock arrival held as a reference pin
   * - ``LEVEL.macros``
     - memory list of the level
   * - ``dpu_cluster.layout.macros``
     - memory list that the top's layout read, with the tile's abstract and
       slow view added
   * - ``LEVEL.withdrawn.txt``
     - result of the withdrawn-macro check on ``LEVEL.v``
   * - ``LEVEL.spares.txt``, ``LEVEL.spares.json``
     - spare map of the routed level: every group with its cells, masters and
       places, at the top the places of the metal revision tie pairs, and for
       a top changed in metal the spares that the change uses with their
       nets
   * - ``notes/``
     - the integration notes of this chapter, as generated from the build

The two mode files source the sign-off command's SDC helper from
``/opt/signoff``, which must be installed there wherever they are read. The
resolved file needs no helper.

Each view is checked before the manifest is written, and the logs are kept in
``build/handoff/checks``. A check that cannot read its inputs fails.
``make handoff-rejects`` shows each check failing on a small bad input.

Every level's abstract must equal release 1.0's in size, pin directions, uses
and shapes, supplies included, and every macro must stand where release 1.0
has it, so that each release drops into a floorplan made for release 1.0. The
reference is release 1.0's abstract and macro places as committed in the
repository, written from release 1.0's commit by
``scripts/release_reference.sh``.

``make handoff GRADE=1g`` writes the 1 GHz grade's hand-off into
``build/handoff-1g`` with the same files, constraints of the grade's own, the
same checks, and integration notes in the tables of this chapter generated
from the grade's own build. Its pin order, timing budgets at the links and
register port, and clocking are those given above, at a core period of
1.000 ns.

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - view
     - compared with
     - fails on
   * - abstract
     - routed DEF
     - a different die size, a signal pin missing on either side, a different
       direction or layer, or a pin off the die edge or on another edge or
       moved along it by more than 1 nm
   * - timing views
     - ports of the routed netlist
     - a port missing on either side, a different direction or different bus
       bits, at any of the three corners
   * - constraints
     - routed netlist in OpenROAD with the SS views of cells, macros and the
       tile
     - any warning or error while the file is read, such as an object not
       found

Base revision 2
---------------

Base revision 2 is a full-layer implementation of release 1.3's function. Its
register map differs from release 1.3's in REV alone, which reads
32'h0000_0200. The generated page below gives the map from the RTL and its
change against release 1.3. The outline, pins and pin order are release
1.0's, as in every release.

.. include:: integration/registers.rst

Release 1.3
-----------

Release 1.3 changes the top in metal and vias only, on release 1.2's base
layers. The register map gains START_LOST at STATUS[3], and REV reads
32'h0000_0101. The outline, pins, pin order, macros, cells, fill, grid and
clock tree are release 1.2's, and so are the tile and its views. No net that
the change touched (29 at 850 MHz, 30 at 1 GHz) lies on a path to or from a
port, so the top's timing arcs are release 1.2's. The hand-off's timing views and
parasitics of both levels now come from sign-off's extraction, so they differ
from release 1.2's hand-off, whose views held the router's extraction.

1 GHz grade
-----------

The 1 GHz grade has the outline, pins, pin order, macros and register map of
the tables above. The tables below are generated from the grade's own build
and sign-off reports by ``make integration-notes GRADE=1g``, and ``make
integration-notes-check GRADE=1g`` holds them to the build.

.. include:: integration/1g/outline.rst

.. include:: integration/1g/grid.rst

.. include:: integration/1g/power.rst

.. include:: integration/1g/clocks.rst

.. include:: integration/1g/scan.rst

.. include:: integration/1g/views.rst

Limitations
-----------

The kit's memory macros are placeholders with a Liberty view at the typical
corner only. Every figure that rests on these views is an estimate. This
covers the timing of every path through a macro at every corner, because the
macros take twice the derate of the cells in place of a corner of their own.
It also covers the macros' power, which the specification states whole for
each macro, and the cluster's power and current and the IR drops of both
levels that follow from it.

The parasitics of every corner are extracted with the kit's one set of
extraction rules, so the wire delays in the views do not follow the corner.
