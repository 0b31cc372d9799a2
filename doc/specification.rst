============================
Parinacota-DPU specification
============================

Parinacota-DPU is a BF16 dot-product cluster for an AI training accelerator,
built on ASAP7 for a core clock of 850 MHz. The top level, ``dpu_cluster``,
takes weights and activations from the network interface on a 256-bit operand
link, stages the activations in a double buffer and broadcasts one vector of
eight BF16 values per cycle to four copies of the tile partition ``dpu_tile``.
Each tile multiplies the vector by its stationary weights, reduces the eight
products of each output column in carry-save form and adds the result, without
normalizing, into a 96-bit redundant accumulator record. Row sums are parked in
two-port SRAM between rows. At drain the top reads each parked sum, rounds it
into an FP32 head and an FP32 tail with ties toward zero, and sends both out on
a 128-bit result link. A 32-bit register port on its own 100 MHz clock starts
jobs and reports status.

The tile is hardened once and placed four times. The cluster holds 46 SRAM
macros, ten in each tile and six at the top. The number of output columns per
tile is the package parameter ``dpu_pkg::COLUMNS``, and only ``COLUMNS = 2`` is
built. Ports, pin order, link formats, registers and resets as seen from
outside are specified in the interface document (``interface.rst``).


Operation
=========

A job loads weights, runs one to 16 passes and then drains. Every pass begins
with a weight load of 256 entries per tile and then streams R rows (1 to 128)
of KC chunks (1 to 256), a chunk being eight consecutive elements of K. For
each row, every tile starts from the row's parked record, or from the identity
record in the first pass of a job, adds one chunk per cycle and parks the
record again after the row's last chunk. Weights are single-buffered, so a K
above 2,048 is split into passes with a weight load each.

In the last pass the top drains each row as soon as all four tiles have written
it back, one sum per cycle through the normalizer common to all tiles, and the
sums leave on the result link in row order. The first broadcast of a new job
waits until every row of the previous job has been drained, although its weight
load may go ahead.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 14 8 78

   * - unit
     - level
     - function
   * - ``op_rx``
     - top
     - Operand link skid buffer. Routes weight beats to the broadcast and
       activation beats to ``act_buf``.
   * - ``act_buf``
     - top
     - Four ``fakeram_256x64`` in two banks of 256 vectors of 128 bits. Even
       vectors are held in one bank and odd vectors in the other.
   * - ``job_seq``
     - top
     - Job, pass, row and chunk counters, weight-load addressing, broadcast
       control and drain control.
   * - ``bcast``
     - top
     - Register stage driving vector, chunk, row, flags and weight writes to
       the four tiles.
   * - ``drain_norm``
     - top
     - Drain reads of written-back rows, carry-propagate add, special values,
       leading-zero count, shift, and head and tail rounding, one sum per
       cycle.
   * - ``res_buf``
     - top
     - Result FIFO in two ``fakeram_256x64`` (even and odd sums, 64 bits
       each) feeding the result link.
   * - ``reg_port``
     - top
     - Four-phase handshake in ``cfg_clk``, synchronized into ``clk``.
       Register file in ``clk``.
   * - ``metal_rev``
     - top
     - Eight pairs of kit tie cells inside ``reg_port`` that give the metal
       revision field of REV.
   * - ``wt_store``
     - tile
     - Four ``fakeram_256x64``, 256 entries of 16 BF16 weights (8 per
       column), written by weight beats and read by chunk index.
   * - ``mul``
     - tile
     - 16 BF16 multipliers with exact 16-bit significand products.
   * - ``align_csa``
     - tile
     - Per column, the largest exponent of eight products, alignment and
       reduction to a sum word and a carry word.
   * - ``acc_loop``
     - tile
     - Per column, exponent compare, carry fold, alignment of both redundant
       words and 4:2 compression in one cycle.
   * - ``acc_store``
     - tile
     - 128 rows of 192 bits on six ``fakeregfile_64x64``, in two row banks
       (row bit 6) of three 64-bit slices. Four-cycle read pipeline with the
       bank mux inside it, and the write-back port.

SRAMs, clock gates and synchronizers sit behind the wrappers
``sram_sp_256x64``, ``sram_2p_64x64``, ``clock_gate``, ``sync_2ff`` and
``reset_sync``. The simulation models of both macros are the project's own.
They overwrite the whole word on a write and return X when a read and a write
meet on one address, because the kit's models OR new data into the old word and
give ``fakeregfile_64x64`` single-port pins that do not match its LEF and
Liberty. The write mask is tied to all ones. ``fakeregfile_128x64`` has been
withdrawn from the memory release. The build removes it from the macro list,
and a check fails if any netlist of either level names it.

The revision register REV at address 7 reads the base revision in bits [15:8]
and the metal revision in bits [7:0]. The base revision is the constant
``dpu_rev_pkg::BASE_REV``. Each metal revision
bit has a ``TIEHIx1`` and a ``TIELOx1`` cell of its own in ``metal_rev``, and
``dpu_rev_pkg::METAL_REV`` selects which of the two drives the bit. Synthesis
keeps both cells of every pair, the unused one too, and does not fold their
constants into the read multiplexer, so each bit reaches the read-data holding
register from a tie cell's output. A metal-only change can then set a new metal
revision by moving a bit's connection to the other cell of its pair. The
register map is given in the interface document, section Register port.

.. list-table:: REV values
   :header-rows: 1

   * - REV
     - Meaning
   * - 32'h0000_0000
     - Releases 1.0 and 1.1, which have no REV register.
   * - 32'h0000_0100
     - Release 1.2, base revision 1 at metal revision 0.
   * - 32'h0000_0101
     - Release 1.3, base revision 1 at metal revision 1, which added START_LOST.
   * - 32'h0000_0200
     - Base revision 2 at metal revision 0.

STATUS reads BUSY in bit 0, DRAIN in bit 1 and the sticky bits KIND_ERR in
bit 2 and START_LOST in bit 3. ``reg_port`` sets START_LOST in the ``clk``
cycle in which it decodes a START while ``job_seq`` reports BUSY. The
sequencer takes a START only in IDLE, and BUSY is high in every other state,
so the bit is set exactly when a START is ignored. A write to STATUS with bit 3
at 1 clears it, and a write with bit 3 at 0 leaves it. Like KIND_ERR, a set
wins over a clear in the same cycle. START_LOST is part of base revision 2
at every metal revision. In base revision 1 it came with metal revision 1
(release 1.3), and release 1.2 reads STATUS[3] as 0.


Number formats and arithmetic
=============================

The results are defined bit for bit by the steps in this section, and the
reference model repeats them in the same order.

Inputs and products
-------------------

A BF16 value has a sign s, an 8-bit exponent field e and a 7-bit fraction f.
Its significand is m = {e != 0, f} and its effective exponent ee = max(e, 1),
so a finite value is m x 2^(ee - 134) and subnormals count at their value. A
NaN has e = 255 and f != 0, an infinity e = 255 and f = 0, and a zero e = 0
and f = 0.

The product of an activation a and a weight w (``mul``) has the sign sa ^ sw.
It is NaN when a or w is NaN, or when one is infinite and the other zero. It is
infinite when a or w is infinite and it is not NaN. A finite product has the
exact 16-bit significand p = ma x mw and the 9-bit exponent pe = ee_a + ee_w,
with pe = 0 when p = 0. NaN and infinite products also carry p = 0 and pe = 0.
The value of a product is p x 2^(pe - 268), and a finite product with p = 0 and
sign 1 is a negative zero.

Chunks
------

For each column, ``align_csa`` takes the eight products i = 0 to 7 of one
chunk, where product i is a[r][8c+i] x w[8c+i][g], from element i of the
vector, and forms the chunk exponent E_c = max(pe_i). The steps are as follows,
with every word 28 bits wide and every addition modulo 2^28::

    sh_i  = E_c - pe_i
    a_i   = (p_i << 7) >> sh_i           23 bits unsigned, 0 when sh_i >= 23
    neg_i = sign_i & (a_i != 0)
    t_i   = neg_i ? ~zext28(a_i) : zext28(a_i)
    n     = number of neg_i set

    FA(x, y, z) = (x ^ y ^ z, ((x & y) | (x & z) | (y & z)) << 1)

    (s0, c0) = FA(t0, t1, t2)
    (s1, c1) = FA(t3, t4, t5)
    (s2, c2) = FA(t6, t7, n)
    (s3, c3) = FA(s0, c0, s1)
    (s4, c4) = FA(c1, s2, c2)
    (s5, c5) = FA(s3, c3, s4)
    (cs, cc) = FA(s5, c5, c4)

    cs'[27:26] = cs[27:26] + cc[27:26]   modulo 4
    cs'[25:0]  = cs[25:0]
    cc'        = {2'b00, cc[25:0]}

Adding n completes the negation of the inverted terms, because ~a = -a - 1.
The chunk value is (cs' read as signed + cc' read as unsigned) x
2^(E_c - 275), which equals the sum of the signed terms a_i. Bits shifted out
in the alignment are dropped. The chunk carries four flags. c_nan is set when
any product is NaN, c_pinf when any product is +inf, c_ninf when any product
is -inf, and c_nzero when all eight products are negative zeros.

Accumulator record
------------------

Each column keeps one 96-bit record.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - bits
     - field
     - meaning
   * - 95
     - nan
     - some term was NaN
   * - 94
     - pinf
     - some term was +inf
   * - 93
     - ninf
     - some term was -inf
   * - 92
     - nzero
     - every term so far was a negative zero
   * - 91:82
     - E
     - exponent, 10 bits, bit 91 always 0
   * - 81:41
     - C
     - carry word, 41 bits, signed
   * - 40:0
     - S
     - sum word, 41 bits, signed

The value of a record is (S + C) x 2^(E - 275). The identity record is a
negative zero, with nzero = 1 and every other bit 0. A row record is the
192-bit word {column 1 record, column 0 record}. In ``acc_store``, slice k
holds bits [64k+63:64k] of the row record, row bit 6 selects the bank and row
bits [5:0] give the macro address.

Accumulate step
---------------

``acc_loop`` adds one chunk (E_c, cs', cc' and flags) to a record (E, S, C and
flags) in every cycle. All record words are 41 bits and additions are modulo
2^41::

    1. fold     S'[40:39] = S[40:39] + C[40:39]   modulo 4
                S'[38:0]  = S[38:0]
                C'        = {2'b00, C[38:0]}
    2. align    d = E_c - E   (signed)
                d > 0:   E_new = E_c   Sa = S' >>> d   Ca = C' >> d
                         X = sext41(cs')   Y = zext41(cc')
                         r1 = S'[d-1]   r2 = C'[d-1]
                d <= 0:  E_new = E     Sa = S'   Ca = C'
                         X = sext41(cs') >>> -d   Y = zext41(cc') >> -d
                         r1 = cs'[-d-1]   r2 = cc'[-d-1]   (both 0 when d = 0)
    3. 4:2      (u, v) = FA(Sa, Ca, X)    v[0] = r1
                (S_new, C_new) = FA(u, v, Y)    C_new[0] = r2
    4. flags    nan |= c_nan     pinf |= c_pinf
                ninf |= c_ninf   nzero &= c_nzero

A shift by 41 or more gives all sign bits for ``>>>`` and zero for ``>>``. A
bit index beyond a word reads its sign bit for S' and cs' and 0 for C' and cc'.
The round bits r1 and r2 are the last bits shifted out of the two shifted words,
and they enter the two carry words at bit 0, which FA always leaves at 0. Each
shifted word is therefore rounded to nearest with ties toward plus
infinity, and a chunk shifted by 28 places or more adds exactly nothing,
whatever its sign. The
base record of a row's first chunk is the identity in the first pass of a job
and the parked record otherwise. The model asserts after every step that S'
(signed) plus C' (unsigned) equals the exact value of the record and that its
magnitude is below 2^38 units of 2^(E - 275).

Drain
-----

``drain_norm`` reads a record as V = (S + C) modulo 2^41, taken as a signed
41-bit number, and x = V x 2^(E - 275). RTZ(y) is the FP32 value nearest to y,
subnormals included, with a tie going to the value of smaller magnitude. RTZ
rounds as if the exponent range were unbounded, so x overflows when
\|x\| > 2^128 - 2^103. The first row of the table that applies gives the
result.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - record
     - head
     - tail
   * - nan, or pinf and ninf
     - 32'h7FC00000
     - 32'h7FC00000
   * - pinf
     - 32'h7F800000
     - 32'h7F800000
   * - ninf
     - 32'hFF800000
     - 32'hFF800000
   * - V = 0, nzero
     - 32'h80000000
     - 32'h80000000
   * - V = 0
     - 32'h00000000
     - 32'h00000000
   * - RTZ(x) beyond the largest finite FP32
     - infinity with the sign of x
     - same as head
   * - RTZ(x) is zero
     - zero with the sign of x
     - same as head
   * - otherwise
     - RTZ(x)
     - RTZ(x - head), a zero tail taking the sign of the head

These are the rules of augmentedAddition in "Augmented Arithmetic Operations
Proposed for IEEE-754 2018" (Sections III and IV, Table II), applied to the
exact sum held in the record. The sum is formed in a fixed order, so equal
inputs give equal bits in every run.


Word widths and the carry fold
==============================

A carry-save adder drops its top carry, so each redundant word is only correct
modulo its width. Shifting two wrapped words one at a time is not a shift of
their sum. Both folds therefore move the top bits of the carry word into the
sum word before anything is shifted. This section shows that the widths above
keep every word exact for 16 passes of 256 chunks.

Chunk words
-----------

A significand is at most 255, so a product has p <= 255 x 255 = 65,025. With
the 7 guard bits a term is a_i <= 65,025 x 2^7 = 8,323,200 < 2^23, which fits
the 23-bit term. Alignment only shifts right, so every term stays within this
bound and

    \|chunk\| <= 8 x 8,323,200 = 66,585,600 < 2^26 = 67,108,864.

The tree gives cs + cc congruent to the chunk modulo 2^28. The chunk fold keeps
that congruence and leaves 0 <= cc' < 2^26. The difference chunk - cc' then
lies strictly between -2^27 and 2^26, inside the signed 28-bit range, so cs'
read as signed 28 bits equals chunk - cc' with no wrap. Both words of the chunk
are exact integers and their sign extension to 41 bits keeps their values.

Record words
------------

Let V be the value of a record in units of 2^(E - 275), and M = 66,585,600 the
bound on a chunk in its own units. In one accumulate step at most one side is
shifted right, both of its words by the same amount, and each shift rounds its
word to nearest. Two roundings together move the value by at most 1 unit of
the result's exponent. When d > 0 the record is scaled down by at least a
factor of 2 and moves by at most 1 unit, and the chunk is added unshifted. When
d <= 0 the record is kept and the chunk contributes at most M + 1 in magnitude.
In both cases a step adds at most M + 1 to \|V\|. A row starts from zero in the
first pass and takes at most 16 x 256 = 4,096 chunks over a job, so

    \|V\| <= 4,096 x (66,585,600 + 1) = 272,734,621,696 < 2^38 = 274,877,906,944.

This is within 0.8% of 2^38, which is the bound that the model asserts. The
words need only \|V\| < 2^39, so a factor of 2 is left in hand.

The record fold keeps S + C modulo 2^41 and leaves 0 <= C' < 2^39. Since
\|V\| < 2^39, the difference S' = V - C' lies strictly between -2^40 and
2^39, inside the signed 41-bit range. S' read as signed therefore equals
V - C', and S' + C' = V holds as an equation of integers. The arithmetic shift
of S' and the logical shift of C' are then true floors of exact values, and
the round bits make them roundings of exact values, which is what the bound
above assumes. Without the fold, a shift applied to a
wrapped word gives a wrong sum (finding R1 of the design review).

The 4:2 compressor again works modulo 2^41, and its output needs no bound of
its own, because the next fold restores an exact pair.

Rounding and error bound
------------------------

The result is not the exact dot product. Each product term loses its bits below
one unit of its chunk exponent, toward zero, so a chunk is within 8 units of
2^(E_c - 275) of the exact sum of its products. Each accumulate step then moves
the record by at most 1 unit of 2^(E_new - 275), in either direction. Since E
never falls within a row, a record that has taken n chunks and ends with
exponent E is within 9n units of 2^(E - 275) of the exact sum, and the model
checks this bound on a row of 4,096 chunks.

Rounding at the alignment, rather than dropping the shifted-out bits, keeps
small terms from biasing the sum. A floor takes up to one unit from every
negative term that lies below the record's lowest bit. With 1.0 in the first
chunk of a row and one product of -2^-40 in each of the next 4,095 chunks, the
record's lowest bit is 2^-21 (1.0 is a product of two significands of 128,
which carries 21 bits with its guard bits), and floors would give
1 - 4,095 x 2^-21, whose head is 0.99805 (``32'h3F7F8008``). With rounding each
of those chunks adds 0 and the head is 1.0,
the correctly rounded head of the exact sum (finding R11 of the design review).
Ties are the remaining bias. A chunk of exactly half a unit is a tie in one or
both of its words, and it can add a whole unit away from zero, so 4,095 such
chunks add 4,095 units where the exact sum is half that. This stays within the
bound above, and the ``tiny_terms`` run shows it in two of its columns.

What is rounded depends only on the two words and the
shift, and these follow from the inputs and the fixed order of the hardware
(pass 0 chunk 0 first, then chunk by chunk and pass by pass, with the products
of a chunk reduced by the fixed tree above). Stalls, back-pressure, drain
timing and the tile that holds a column do not enter, so the result is
reproducible bit for bit, and the model reproduces it by doing the same word
operations.

Drain add
---------

After every step S + C is congruent to V modulo 2^41 and \|V\| < 2^38. A 41-bit
add that drops its carry out gives V modulo 2^41, and read as a signed 41-bit
number it is V itself, so the drain needs no fold and its add is exact.


Pipeline
========

Tile pipeline
-------------

Every tile input is registered at S0 inside the tile, every tile output comes
from a register, and the top registers its side of every top-to-tile wire too.
Cycle k is the clock period that follows the k-th rising edge after the beat is
captured into S0 at edge 0.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - stage
     - cycle
     - work
   * - S0
     - 0
     - Input register (``bc_*``, ``wt_we``, ``dr_req``, ``dr_row`` and the
       reset).
   * - S1
     - 1
     - Weight read at entry ``bc_chunk``, or weight write of ``bc_data`` when
       ``wt_we``. Row-switch read for ``bc_first`` outside the first pass, or
       a drain read. The macros sample the addresses at edge 2.
   * - S2
     - 2
     - Weight data out. Multiply, first half.
   * - S3
     - 3
     - Multiply, second half. Largest exponent of each column.
   * - S4
     - 4
     - Alignment and carry-save tree, chunk fold.
   * - S5
     - 5
     - Accumulate loop, one chunk per cycle per column. Takes the parked
       record read at S1.
   * - S6
     - 6
     - Write-back register for a row's last chunk.
   * - S7
     - 7
     - Drives the write port. The macro writes at edge 8, and ``wb_done`` is
       high in cycle 8.

The row-switch read is issued in cycle 1 and used in cycle 5, 4 cycles later.
The macro samples the row at edge 2. Its data passes the bank mux in cycle 2
and is registered at edge 3, and registers carry it alongside the chunk to the
loop. A row with one chunk is read, accumulated and written back like any
other, so row switches cost no cycle. A drain request captured at edge 0 uses
the same read path, and ``dr_valid`` and ``dr_data`` are high in cycle 3. The
RTL asserts these latencies. The tile designer may move other stage
boundaries only if the row-switch read stays at 4 cycles from issue to use and
the top is changed to match.

Top path
--------

``op_rx`` registers each accepted beat. A weight beat goes through ``bcast`` to
its tile as a weight write. An activation beat is written into ``act_buf``,
one half in each of two cycles, and ``job_seq`` reads one vector per cycle and
drives it through ``bcast`` with its row, chunk and flags. In the last pass
``job_seq`` counts ``wb_done`` from each tile, issues drain reads for rows that
all four tiles have written back, and ``drain_norm`` turns each record into a
head and a tail that are queued in ``res_buf``.


Hazards
=======

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - hazard
     - how it is avoided
   * - row-switch read against its own row's write-back (R12)
     - Rows within a pass are distinct. Between passes lies a weight load of
       1,024 beats, at least 1,024 cycles, while a write-back lands 8 cycles
       after its last chunk. The first pass of a job reads no parked record.
       ``acc_store`` asserts that no row-switch read is followed within 5
       cycles by a write-back of its row.
   * - drain read against a row-switch read
     - Both use the one read port at S1. The top does not assert ``dr_req``
       in a beat with ``bc_valid`` and ``bc_first``.
   * - drain read against the write-back of the same row (R2)
     - A row is drained only after all four tiles have pulsed ``wb_done`` for
       it in the last pass. Write-backs are reported in row order, so a count
       per tile suffices.
   * - read and write of one address in a two-port macro (R3)
     - The write port writes a row whose last chunk has just left the loop.
       The read port reads either a row of the current pass that has not yet
       been written in it, or a row that has been reported written. The two
       addresses differ, and the macro model returns X if they ever meet.
   * - read and write of a single-port macro in one cycle
     - ``wt_we`` and ``bc_valid`` are not asserted together, so a weight
       macro is either read or written. ``act_buf`` and ``res_buf`` follow the
       two rules below.
   * - ``act_buf`` bank conflict
     - In every cycle one bank is read for the broadcast and the other is
       written. An arriving half waits at most one cycle for its bank.
   * - ``res_buf`` access
     - The even sum of a beat waits in a register for the odd one, and the
       pair is written into both macros in one cycle. A beat is read from
       both macros only in a cycle without a write. Sums arrive at most one
       per cycle, so at least every second cycle is free for a read.
   * - weight write against weight read (R12)
     - The weight load of the next pass, or of the next job, is not driven to
       the tiles before the last vector of the current pass has been
       broadcast. The tiles keep the order of the broadcast bus, so the last
       weight read precedes the first weight write at S1. Until then the
       weight beats wait in the ``op_rx`` skid buffer, and ``op_ready`` falls
       when it is full.
   * - new job against an unfinished drain
     - The weight load of the new job proceeds, and its first broadcast waits
       until every row of the previous job has been drained, because the
       first pass overwrites parked rows.


Sizes and margins
=================

Throughput
----------

``pass_cycles`` runs from the first activation beat accepted to the last
result beat accepted, for a job of one pass with 128 rows and K = 2,048
(KC = 256), with ``op_valid`` and ``res_ready`` high throughout. Its bound is
33,024 cycles. With ``op_valid`` and ``res_ready`` high, a job of one pass
takes at most max(R x KC, 8R) + 256 cycles from its first activation beat to
its last result beat.

* Broadcast. 128 x 256 = 32,768 vectors at one per cycle with no bubble at a
  row switch. A bubble of 4 cycles per row would add 512 cycles and break the
  bound.
* Supply. The 16,384 activation beats arrive at one beat per two cycles, which
  is one vector per cycle and keeps pace with the broadcast.
* Lead-in. From the first accepted beat to the first broadcast the beat passes
  the skid register, one ``act_buf`` write and read and the ``bcast``
  register. The bound allows 128 cycles.
* Tail. After the last broadcast come 8 cycles to ``wb_done``, the drain
  request, 3 cycles of drain read, the normalizer pipeline, 8 sums at one per
  cycle and 4 beats at one per two cycles. About 30 of the 128 cycles are
  fixed, which leaves about 90 for the normalizer and the buffer.
* Drain during the pass. A row of 256 chunks takes 256 cycles and its drain
  takes 8, so the drain keeps up with every row of 8 chunks or more. Shorter
  rows queue in ``acc_store`` until the drain reaches them. Draining all 128
  rows after the pass instead would add 1,024 cycles.

Buffers
-------

``act_buf`` holds 512 vectors in four 256x64 macros, two per 128-bit bank.
Because one bank is read and the other written in every cycle, an accepted beat
is stored in two cycles, one half per bank, so the fill rate is one beat per
two cycles and matches the broadcast. The link can run up to 258 beats ahead
of the broadcast, 256 of them in the ring and two in the skid buffer, for
example while a new job's first pass waits for the previous drain.

``res_buf`` holds 256 beats, 64 rows of results, in two 256x64 macros, one for
the even and one for the odd sum of each beat. It takes one sum per cycle from
the normalizer and writes a pair every second cycle, which leaves the other
cycles for reads, so it gives up to one beat per two cycles to the link. A
row's 8 sums enter in 8 cycles and leave in 8 cycles. When
``res_ready`` is low, the buffer fills, the drain stops and finished rows wait
in ``acc_store``.

Link and loop timing
--------------------

At 1.176 ns with 35 ps of setup uncertainty, the 530 ps input delay of the
links leaves about 610 ps from pin to register. ``op_data``, ``op_kind``,
``op_valid`` and ``res_ready`` therefore go into registers with no more logic
in front of them than buffering and an enable. The 470 ps output delay leaves
about 670 ps for clock-to-output and wire, and ``op_ready``, ``res_valid`` and
``res_data`` come straight from registers. The register port has 5 ns each way
at 10 ns and is not critical.

The accumulate loop (exponent compare, fold, alignment of both words and 4:2)
has about 1,000 ps of logic at the slow corner after derates and uncertainty.
LVT cells meet it and RVT cells do not, so SLVT cells are used only where LVT
falls short, within the 28% share. Macro timing comes from the kit's
placeholder Liberty, so every figure that includes a macro access is an
estimate.

Area
----

These estimates are set again from the first synthesis.

* Tile cells. 26,000 cells at about 0.13 um2 each, plus 20% for scan, clock
  tree and repair, are 4,100 um2.
* Tile macros. A ``fakeram_256x64`` is 16.72 x 42.0 um (702 um2) and a
  ``fakeregfile_64x64`` 8.36 x 28.0 um (234 um2), so 4 x 702 + 6 x 234 =
  4,212 um2.
* Tile core. At 53% utilization the core is about 15,700 um2, for example
  90 x 178 um (aspect 1.98).
* Top. About 14,000 cells (2,200 um2 with the same allowance) and six
  256x64 macros (4,212 um2) come to about 6,400 um2.
* Die. Four tiles of 90 um and three channels of 10 um are 390 um wide. With a
  strip about 70 um tall for the top, the die is about 400 x 250 um, 1.6 times
  as wide as tall.

Pins
----

The tile takes every signal on its south edge. Its ports give 486 signal pins.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - group
     - pins
   * - ``bc_data``
     - 256
   * - ``bc_valid``, ``bc_first``, ``bc_last``, ``bc_pass_first``, ``wt_we``,
       ``bc_chunk``, ``bc_row``
     - 20
   * - ``clk``, ``rst_n``
     - 2
   * - ``dr_req``, ``dr_row``, ``wb_done``, ``dr_valid``, ``dr_data``
     - 202
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 6
   * - total
     - 486

They alternate between M3 and M5, each layer at a pitch of 0.144 um, so that
the 486 pins take about 35 um in the middle of the tile's 85.5 um south edge.
The top's south edge carries 391 pins (259 for the operand link, 2 for ``clk``
and ``rst_n`` and 130 for the result link), which take about 28 um in the same
way in the middle of its 385.8 um edge. The west edge carries 73 register-port
pins and 22 test pins.

Top-to-tile hold
----------------

1,140 top-to-tile wires (285 per tile) end in tile input registers. With a
stock clock tree the tile registers are clocked about 85 ps after the top's,
and the paths then need about 50 ps of added delay each, which shows that such
a path has about 35 ps of hold margin of its own at the fast corner. The top's
tree therefore reaches each tile's ``clk`` pin early by that tile's own
insertion delay at each corner, as its timing view gives it. The residual skew
between a top register and a tile input register is budgeted at 30 ps at each
corner, and hold buffers at the top are budgeted at one for every ten
top-to-tile wires. Flat timing across the hierarchy at the fast corner checks
both. In flat timing the top's port budgets keep the reference register that
the top alone gives them, at the mean clock arrival of the top's own
registers, since the mean of the flat design would follow the tiles'
registers (R54).


Floorplan
=========

Top floorplan
-------------

The four tiles stand in one row along the north edge, ``u_tile0`` to
``u_tile3`` from west to east, each in R0, with plain channels of 10 um between
them. The top logic fills a strip along the south edge. Both
links have their pins in the middle of the south edge, the operand link west of
the result link with ``clk`` and ``rst_n`` between them, in the order given in
the interface document. ``act_buf`` and ``bcast`` sit above the operand pins,
``drain_norm`` and ``res_buf`` above the result pins. The register port, the
reset synchronizers and the test ports are on the west edge. A tile takes its
signals on its south edge in the order of the top's buses, so the top's wires
run straight north into it.

The outline follows from the tile row. Four tiles of 85.536 um, three channels
of 9.936 um (10 um rounded down to the 0.432 um tile grid) and two side margins
of 6.912 um make the die 385.776 um wide, and 1.6:1 makes it 241.110 um tall.
The tiles stand 2.16 um below the north edge, which leaves a strip of 69.9 um
for the top. The strip holds the six buffer macros (42 um tall, 4,212 um2)
against the south edge and the top's cells above and between them (about
2,600 um2 routed), so it is about a quarter full and keeps the links' wires
short. With the first tile the die was 401.328 x 250.830 um.

Tile floorplan
--------------

The tile's cells, taps and macros cover about 6,900 um2 once routed: 4,213 um2
of macros, about 2,335 um2 of synthesized cells with their scan registers, 12%
more for the clock tree, hold buffers and repair (measured on the routed tile
of the first floorplan), and about 70 um2 of taps. At 53% that is a core of
about 12,900 um2. The core is made as tall as an aspect of 1:2 allows, because
a narrower tile keeps the cluster near 1.6:1 while a shorter one only makes the
top's strip taller. Rounded to whole rows and to the 0.432 um grid this gives a
core of 81.216 x 160.380 um (1:1.97) and, with the 2.16 um margin, a die of
85.536 x 164.700 um, or 14,088 um2.

Both macro kinds have their pins on their own west edge (M4), so a macro whose
pins must face east is mirrored (MY). The macros are arranged as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - macros
     - orientation
     - place
   * - weights 0 and 1
     - MY
     - west edge, from the south edge up
   * - weights 2 and 3
     - R0
     - east edge, from the south edge up
   * - accumulator bank 0, slices 0 and 1
     - MY
     - west edge, from the north edge down
   * - accumulator bank 1, slices 0 and 1
     - R0
     - east edge, from the north edge down
   * - accumulator slice 2 of each bank
     - MY (bank 0), R0 (bank 1)
     - north end of the spine, facing each other across the centre line

A column of two weight macros and three accumulator macros would be 168 um
tall and cannot fit a core of 160 um. Each column therefore holds two weight
macros and two accumulator macros, 141.3 um with their gaps, and leaves 19 um
between the two kinds for logic. The third slice of each bank stands at the
north end of the spine, and the two face each other across a channel of 20 um
that holds their bank select. The column macros' pins face channels of 13.9 um
between them and the backs of the spine macros. The weight macros face a spine
of 47.8 um, in which ``mul`` and the alignment stage sit. The accumulate loop
and ``acc_store`` sit below and beside the accumulator macros. A first
arrangement with the two spine macros back to back sent bank 0's read data
across its own macro on M6 (R17 of the design review).

Each bank keeps its three slices on one side, so the bank select of the
row-switch and drain reads takes one slice from the west and the same slice
from the east, and is spread over the north half of the spine. The read data
reaches the retiming register with about 750 ps to spare at SS, so the select
stays inside the four-cycle row-switch read with a wide margin. Sign-off timing
covers these paths on the layout, and the latency check covers the cycle count
in the RTL. The drain bus runs from the retiming register down the spine to the
south edge.

Every macro's pin edge must face at least 10 um of free channel up to the next
macro or the core's edge, and 20 um where two pin edges face each other.
Weights must stand in the south half and accumulators in the north half, and
no cell may enter a macro's 2 um halo. The project's target check holds the
placed and the routed tile to these rules, and to 53% within two points.

Clocks, resets and test
=======================

``clk`` (850 MHz, 1.176 ns) enters on the south edge and ``cfg_clk``
(100 MHz, asynchronous to ``clk``) on the west edge. The modes are ``func`` and
``shift``, and in ``shift`` both clocks run at 100 MHz. Setup uncertainty is
35 ps and hold uncertainty 8 ps. Timing is signed off at SS, 0.63 V, 100 C with
5% OCV, and hold also at FF. Every top-to-tile path is register to register,
and the tile's clock is balanced as described under top-to-tile hold.

The only clock-domain crossings are in ``reg_port`` and in the copy of the
register-port reset in ``clk``. The request and the acknowledge cross through
``sync_2ff``, and the address, write data and read data are held stable while
the flag that qualifies them is high. The reset's copy in ``clk`` takes the
``cfg_clk`` synchronizer's output with the pin, through a ``reset_sync`` of its
own.

A START reaches ``job_seq`` at the third ``clk`` edge after the ``cfg_clk``
edge that registers the request, two edges through the request synchronizer and
one for the decode. Where the request changes inside the setup window of the
synchronizer's first register, it can be taken one edge later, so in silicon a
START acts at the third or the fourth edge. BUSY falls only in cycles of one
parity, counted from the end of the core reset. The sequencer's bank phase
toggles in every ``clk`` cycle from that end, and a vector is broadcast only in
a cycle whose phase matches its bank, so the last vector of a job leaves in a
cycle of fixed parity. Counted from an event that keeps no such parity, such as
the release of a held operand stream, the fall of BUSY therefore takes one of
two neighbouring values (finding R42 of the design review). In the bench's
BUSY sweep the first START to be taken reaches the sequencer 1,034 ``clk``
edges after the release when the phase is 1 in the cycle of the release, and
1,035 edges after it when the phase is 0. The phase is 0 in the first cycle
after the core reset. A START in the cycle in which BUSY falls is ignored and
sets START_LOST, and one in the next cycle starts a job.

Each reset enters each domain that uses it through a ``reset_sync``, two
registers without an asynchronous clear, for its assertion as well as its
release. ``rst_n`` is synchronized in ``clk``, ``cfg_rst_n`` in ``cfg_clk`` and
also in ``clk`` for the core-side flags of the register port. That copy in
``clk`` is released only after the one in ``cfg_clk``, so a request that the
port registered before its reset is never performed after it. Every other
register has a synchronous reset, so an asynchronous assertion would reach
their D inputs as data that can change inside a setup window. Registers could
then disagree about the cycle in which the reset began, and registered ports
could go metastable towards a network interface that is not in reset (finding
R13 of the design review). The ports ``op_ready``, ``res_valid`` and ``cfg_ack``
are gated with the synchronized reset of their domain, so they fall in the
cycle in which it is asserted. The tiles get the core reset as a
registered signal from the top, two registers after the synchronizer, and the
top's units are held in reset until the tiles leave it. Reset opens every clock gate, so a synchronous
reset reaches registers whose functional enable is low. What each reset does at
the ports is given in the interface document.

The sticky STATUS bits KIND_ERR and START_LOST are cleared by the core reset
with the rest of the register file. The register-port reset clears only the
handshake and its flags, so it keeps both bits.

Full scan covers both levels, with ten chains that do not mix clock domains.
``test_mode`` bypasses the reset synchronizers. The bypass is a kit AND cell
of its own inside ``reset_sync``, which synthesis keeps, so with ``test_mode``
at 0 its output is a constant and the raw reset reaches nothing but the first
register (finding R16 of the design review). The ``clock_gate`` wrapper
places an ASAP7 ICG with its test enable on ``scan_en``, and it gates the
weight store, the datapath of an idle tile, the accumulators and the buffers.
Macro clocks are gated with the macro enables. From release 1.4 it also gates
the normalizer's datapath from a capture until the pair's second sum is
loaded, the result buffer's pair, skid and output registers, the sequencer's
job sizes, the register port's read and job registers, and the upper half of
a beat in the broadcast registers and the tile's input and data registers,
which carries only weights and is taken only with a weight write. Each enable
includes its domain's reset.

1 GHz grade
-----------

The 1 GHz grade is built from the same RTL, with the outline, macro places and
pins of the 850 MHz release, so that it drops into the chip floorplan
unchanged. Only the period of ``clk`` changes, to 1.000 ns, and every budget
is derived from it as above. Uncertainty stays at 35 ps for setup and 8 ps for
hold, and the register port and scan shift keep 10 ns with 5 ns each way.

========================= ============ ============ ======================
Budget                    850 MHz      1 GHz        Rule
========================= ============ ============ ======================
core period               1,176 ps     1,000 ps
link input delay          530 ps       530 ps       link, fixed in ps
pin to register, links    611 ps       435 ps       period - 530 - 35
link output delay         470 ps       470 ps       link, fixed in ps
register to pin, links    671 ps       495 ps       period - 470 - 35
tile input delay          706 ps       600 ps       60% of the period
tile output delay         588 ps       500 ps       50% of the period
crossing bound            1,176 ps     1,000 ps     one core period
========================= ============ ============ ======================

The links still enter and leave through registers with only buffering in front
of or behind them, so 435 ps and 495 ps are ample. The accumulate loop keeps
its single cycle and the row-switch read its 4 cycles. The grade's logic is
synthesized for speed rather than balanced against area. The tile's slowest
path at placement, from the multiplier's exponent register to the alignment's
shift register, then arrives after 893 ps at the slow corner, where the
balanced build's slowest arrives after 1,015 ps, with no change of RTL. The
macros are taken to draw power in proportion to the clock, 4.71 mW for a
``fakeram_256x64`` and 3.53 mW for a ``fakeregfile_64x64``.


Power grid and IR drop
======================

Tiles have M1 and M2 rails and M5 and M6 straps, and their supply pins are the
M6 straps. The top adds M7, M8 and M9 straps over the whole die and joins the
tiles' M6 pins from M7. The cluster is fed from the chip's bumps, each rail on
a 40 um square array offset by half a pitch from the other rail, which gives
about 60 pads per rail on the die. A pad is 16 um wide, and the M8 and M9
straps are close enough that several of each rail pass under every pad. The
sources in the power analysis are the points where M9 straps pass under a pad,
not every strap.

The static drop limit of 2% per rail is divided between the levels, because
their drops add. The drop is analysed at the typical corner, so the tile is
allowed 0.5% (3.5 mV of 0.70 V) and the top 1.5% (10.5 mV).

Each ``fakeram_256x64`` counts at 4 mW and each ``fakeregfile_64x64`` at 3 mW,
and these figures are the whole power of a macro. A tile's macros take
4 x 4 + 6 x 3 = 34 mW and the top's own 6 x 4 = 24 mW, so the 46 macros take
160 mW, about 1.6 W/mm2 over the die. The kit's placeholder Liberty charges
internal power on every clock edge of a macro, so the build strips it from a
run-time copy of the macros' Liberty for the power analysis, to avoid counting
macro power twice.

At 1 GHz the macros draw 4.71 mW and 3.53 mW, but the power analysis of
sign-off charges the 850 MHz figures, so its drop understates the macros'
share. The grid is a resistive network fed at fixed points, so every node's
drop is a sum of the sinks' currents with weights that are never negative.
No sink draws more at 1 GHz than 1 + s times what the analysis charged it,
where s is the largest extra share, 0.71 / 4 = 0.1775 for a ``fakeram_256x64``
(0.1767 for a ``fakeregfile_64x64``, and 6.02 mW on a tile's 44.6 mW at the
top). Each level's drop at the 1 GHz macro power is therefore at most 1 + s
times the drop that sign-off reports, and ``make check-ir-scaled`` holds that
bound to 0.5%, 1.5% and 2% summed per rail. By this bound release 1.0's top
grid can drop 1.64% on VSS at the 1 GHz macro power, because each tile draws
its current through M6 pins that lie up to 3.5 um from the nearest M7 strap of
their rail. The 1 GHz grade therefore keeps release 1.0's M7 straps and adds a
strap of each rail within a strap's width of every tile's centre line, at
least 0.4 um from its neighbours, where no strap of that rail is as close
already. The added straps stop at the core's edge, so the top's abstract keeps
release 1.0's supply pins at the die's edges. Release 1.0 keeps its grid.


Power and area recovery
=======================

Base revision 2 meets timing in both grades, but much of its standard-cell
area and power serves margins that the layout added and not the function.
Release 1.4 removes that share at its causes, with the RTL's function, the
bench, the floorplan and every locked limit unchanged. The figures below are
those of base revision 2 (run record 013) at 850 MHz and 1 GHz, from the
sign-off power run on the ``workload`` test at TT and from
``make baseline-figures``.

=========================================== ================= =================
Figure                                      Base revision 2   Release 1.4 target
=========================================== ================= =================
cluster standard-cell power (four tiles     42.58 / 51.19 mW  38.3 / 46.1 mW
and the top, less the macros)
cluster standard-cell area (no taps, decaps 13,272 / 13,715   12,608 / 13,029
or fill)                                    um2               um2
hold buffers, tile                          2,037 / 2,190     1,000
hold buffers, top                           1,592 / 1,352     800
setup at SS, tile, top and flat             +37.9 ps or more  +25 ps each
hold at FF, tile, top and flat              +8.6 ps or more   met
=========================================== ================= =================

The setup floor of 25 ps is kept for later metal-only changes, since one
spare's wire took 24.7 ps of a bound at base revision 2 (R44). ``make
recovery-figures`` compares a build's figures with base revision 2's, class by
class, and ``make recovery-check`` fails on a missed target.

Register and clock power
------------------------

``make clock-power-tables`` gives each unit's registers, their power, the
share of the clock tree below them and the duty of each clock gate's enable on
``workload``. At base revision 2 and 850 MHz it reads as follows (power in uW at
TT). A register is idle when it is clocked in every cycle and its output
changes in fewer than 5% of them.

================ ========= ======== ======== ========== =======================
Unit             Registers Register Idle     Tree share Enable duty
                           power    (power)
================ ========= ======== ======== ========== =======================
``u_mul``        720       1,081    0        307        0.949
``u_align_csa``  516       905      0        254        0.949
``u_acc_loop``   408       296      0        111        0.004 to 0.949
``u_acc_store``  599       35       16 (16)  68         0.001 to 0.004
``u_wt_store``   10        14       6 (6)    67         0.956
tile's own       732       1,145    88 (85)  414        0.949, 0.956
``u_bcast``      1,136     1,671    96 (93)  559        0.956
``u_drain_norm`` 1,285     1,102    1,092    531        0.015
                                    (1,097)
``u_res_buf``    342       340      342      187        0.030
                                    (340)
``u_op_rx``      519       277      0        105        0.25
``u_job_seq``    208       225      190      123        none
                                    (189)
``u_reg_port``   121       80       72 (74)  68         none
================ ========= ======== ======== ========== =======================

The tile's datapath is busy in about 95% of the cycles, so its gates stay open
as long, while five units of the top hold 1,834 registers that are clocked in
vain.

Causes and levers
-----------------

Each row gives a class at 850 MHz and 1 GHz, its cause as the reports show it,
the lever, the gain expected at each grade, and the risk to setup, hold, IR
drop and the metal-only ECO plan. Hold buffers are counted by the paths that
they serve, each buffer once, as ``make tile-hold`` and ``make top-hold``
count them.

.. list-table::
   :header-rows: 1
   :widths: 14 11 25 24 12 14

   * - class
     - base 2
     - cause
     - lever
     - expected gain
     - risk
   * - tile hold buffers at the memories' inputs
     - 1,210 / 1,018
     - The placeholder views ask 50 ps of hold at every macro input at every
       corner. The memories' clock pins, each behind its own clock gate, were
       clocked with the registers that write them or up to 6 ps after them at
       FF, while a register's clock-to-output and one inverter give about
       57 ps. 1,152 buffers (850 MHz) sit on the write data from ``data1`` and
       ``acc_store``.
     - Clock the memories early. After the tree is built, the macro clock
       gates leave their leaf nets for one buffer per branch, fed from the
       tree's second level below the clock port at both grades.
     - 900 / 700 buffers a tile
     - Address, enable and write data into the macros lose the skew, with
       over 450 ps of setup in hand at both grades. Read data leaves the
       memories earlier, which gains setup on the fakeram read path, the
       tile's nearest to critical.
   * - tile hold buffers at the input ports
     - 504 / 787
     - The minimum input delay is 0 at the tile's mean clock arrival, while
       every data input is launched by a register of ``u_bcast`` whose clock
       arrives with the tile's (Top-to-tile hold), and every scan input comes
       from a scan port of the top through its buffers. In base revision 2's
       flat cluster at FF no data input arrived earlier than 32.4 ps (850 MHz)
       or 20.1 ps (1 GHz) after the tile's mean, read at the top's driving
       cell, and no scan input earlier than 15.1 ps or 7.4 ps.
     - Minimum input delays of 22 ps and 10 ps on data inputs and 5 ps and
       0 ps on scan inputs, 10 ps below those arrivals, in both modes.
     - 450 / 350 buffers a tile
     - Hold across the hierarchy. Flat hold at FF in both modes and grades
       proves the values on every release.
   * - tile hold buffers on scan shift and others
     - 323 / 385
     - Shift paths run from Q to the scan input of a neighbour, so their hold
       is set by skew alone.
     - The margins below.
     - 150 / 200 buffers a tile
     - none
   * - hold repair margins and padding
     - every class
     - Each stage repaired hold to 10 ps beyond the constraints, whose 8 ps of
       hold uncertainty already stands for what the layout does not model.
       The repair also pads ends that already meet its margin, so the tile's
       route stage padded again what the tree's repair had padded: 500 buffers
       at 1 GHz for 5 ends below the margin.
     - 5 ps at the tile and 4 ps at the top. The tile's margin covers the
       difference between the flow's session of two corners and sign-off's
       of one, and was read intact inside every tile copy of base revision
       2's flat cluster. At the top, hold after the tree moved by 3.6 ps at
       the 5th percentile to the routed extraction, and flat timing read the
       top's paths up to 1.4 ps below the top alone. The tile's route stage
       mends only the ends that miss the margin.
     - included in the rows above
     - Hold at FF at each level and flat, in both grades.
   * - top hold buffers at the link inputs
     - 821 / 698 (R33)
     - The links' minimum input delay of 0 is locked at the mean clock
       arrival, so every link bit needs its whole hold in front of the port
       registers in ``op_rx``, about 13 ps more than the paths give.
     - After the tree, the capture registers whose port hold needs it, and
       the memories of ``act_buf`` and ``res_buf``, take branches of their own
       from a tap that the timer picks, so that the registers are clocked
       25 ps (22 ps at 1 GHz) ahead of the mean at FF and the memories 30 ps
       ahead of the registers. Nearby registers share a branch, so that the
       scan chains through them stay on one clock arrival.
     - 650 / 350 buffers
     - Sign-off's skew check of registers on port paths (5% of the period at
       every corner) binds the branch at SS, where it is kept 4 ps inside the
       bound. Where bound and lead conflict the bound is kept and the link
       inputs take buffers. Setup from the moved registers loses the skew.
   * - top hold buffers into ``act_buf`` and ``res_buf``
     - 592 / 550
     - The same 50 ps macro hold on the buffers' write data.
     - The memories' move above.
     - 550 / 500 buffers
     - Setup into the memories keeps over 99 ps at SS.
   * - top slew and load repair
     - 2,667 / 2,403
     - The router's repair buffers nets into or over hardened blocks against
       their neighbours' switching (2,040 such nets at 850 MHz), which no
       limit asks for, because sign-off times no crosstalk. Only 30 nets
       broke a slew limit.
     - The layout stages turn that buffering off. On base revision 2's top
       the global-route repair then inserted 96 buffers instead of 2,561.
     - 2,400 / 2,300 cells, 200 um2, 0.4 mW
     - Slew and capacitance at sign-off. A net over a tile is not checked for
       crosstalk by any tool of the flow, before or after.
   * - top setup repair
     - 1,785 / 1,781
     - The timing-driven placer's own repair, run at about 0.3 overflow on
       wires about twice their final length: 612 / 552 cells on the tiles'
       ``dr_data`` into the drain logic, 362 / 410 into the broadcast
       registers, 258 / 255 on ``head_data``, the rest logic to logic and
       ``scan_en``.
     - None. Placement without that repair took 1,468 repair buffers, 658
       hold buffers and 4,736 threshold swaps later at 850 MHz.
     - none
     - none
   * - top registers clocked while idle
     - 1,834 registers, 1.84 mW
     - On ``workload`` the normalizer (1,092 registers), the result buffer
       (342), the sequencer's counters (190), the broadcast's row registers
       (96) and the register port (72) are clocked in every cycle while their
       outputs change in fewer than 5% of them. Their share of the top's tree
       draws 0.9 mW more.
     - Clock gating in the RTL through the ``clock_gate`` wrapper with its
       test enable, one gate per register group, each enable from the unit's
       own capture, valid or access term and the reset: 10 gates on 1,467
       registers. The broadcast's row registers stay, because their enable
       would be on in 95% of the cycles.
     - 2.0 / 2.4 mW
     - Function is held by the locked bench, mutants, coverage and
       equivalence, and the normalizer asserts that no sum is in its pipeline
       while its clock is off. Scan shift passes the new gates with
       ``scan_en``, and the enables' setup into the gates is timed at SS.
   * - the weight half of each beat
     - 512 top and 384 tile registers a level
     - The upper 128 bits of a beat carry only weights, but the broadcast
       registers took the link's data there with every activation beat, so
       those registers, their wires to the tiles and the tiles' input and
       data registers switched in about 95% of the cycles.
     - Operand isolation: the upper half of the broadcast registers, the
       tile's input register and its data register are clocked only with a
       weight write (three gates a tile copy at the top, two in the tile).
     - 0.5 mW a tile, 0.5 mW at the top
     - The weight write takes the upper half in the same cycle as before.
       The bench and the equivalence check hold the function.
   * - tile registers and tree
     - 3.52 / 4.21 mW and 1.34 / 1.53 mW
     - The datapath is busy in about 95% of the ``workload`` cycles, and its
       registers are already gated by unit and stage (150 registers idle).
       The tree used BUFx12 cells alone.
     - The tree may use BUFx6f, BUFx8 and BUFx10 where their loads allow.
     - 0.15 mW a tile
     - Clock slew and skew at sign-off, and the tile's insertion delay in its
       views, which the top's tree balances.
   * - logic resized and setup repair
     - tile 1,195 + 917 / 7,142 + 1,102
     - Upsizing and buffering against a timer that read setup 17.8 and
       34.0 ps below sign-off (R35).
     - Layout stages that time as sign-off does (below). A downsizing pass by
       slack was tried and gave 9 to 22 um2 a level, which the route stage's
       own sizing then undid, so it is not used.
     - a few percent of logic area
     - Setup at sign-off.
   * - tile tie cells
     - 492
     - Placement's repair gives each constant load its own tie: 384 on the
       accumulator memories' write masks and 108 on constant scan registers.
     - After the tree's repair, ties of one kind within 5 um share one cell,
       up to 16 loads.
     - 440 ties, 19 um2 a tile
     - none

Together the levers are expected to remove about 6 mW and 850 um2 from the
cluster at 850 MHz and about 6 mW and 800 um2 at 1 GHz, against the 4.3 and
5.1 mW and the 664 and 686 um2 that the targets ask.

Layout timing
-------------

The layout stages repair against the open timer inside the router. At base
revision 2 it switched the inputs of a gate that carry one signal together,
buffered nets over the tiles against crosstalk and budgeted an output port
against the early clock arrival at its reference register (R35). Sign-off's
timer does none of these, so the stages read setup lower than sign-off and
repaired paths that already met it. From release 1.4 every stage that repairs
times inputs one by one and leaves out the crosstalk buffering, as the tools
notes describe. The router has no setting for the output budgets, whose
paths therefore still read about 40 ps low in the layout and keep that much
in hand at sign-off.

Hold is repaired at every stage to a margin above the constraints, whose hold
uncertainty of 8 ps stands for the clock's jitter and skew that the layout does
not model. The margin covers only the difference between a stage's reading and
sign-off's or flat timing's, 5 ps at the tile and 4 ps at the top.

Static drop
-----------

The core grid's M5 straps stop at the macros' halos, so the row stretches
between a macro and the outermost strap are fed along their M1 and M2 rails
from one side only, at about 35 ohm per um. The early macro clocks put the
memories' clock gates and the root buffers of their gated clocks beside the
memories, and a clock cell switches in every enabled cycle. In the first
release build at 1 GHz one such buffer, 2.6 um from the strap, gave the tile's
worst drop, 0.437% at sign-off and 0.514% at the grade's macro power (R53).
The tree stage therefore moves every clock cell whose centre stands more than
0.5 um outside the outermost straps of its row onto them, after its repair and
before its legalization. The limit of 0.5% at the tile is kept, and the 1 GHz
bound at the grade's macro power must stay below base revision 2's 0.491%.

Spare cells
-----------

Release 1.4 keeps at least release 1.2's spare cells and groups at both levels.
The top adds richer groups, with more NAND2, NOR2 and AOI22 cells, at the
register port's read multiplexer and at its read register (R37). The spare
registers of the tile take clock pins on the tree, so their places and the
tree's shape are read for the setup they cost. Held wires in a metal-only
change keep the technology's rules but not the clock nets' non-default rule
(R39).

Proofs
------

* Function: the locked bench at both levels and grades, mutants and coverage at
  their bars, and equivalence of each netlist with the RTL in sign-off.
* Early macro clocks and port-register branches: sign-off's setup, hold and
  clock checks at both grades, the skew check at port registers included.
* Tile input delays: flat hold at FF across the hierarchy in both grades.
* Clock gates: sign-off's gating checks and the shift mode's timing, with scan
  shift through every new gate.
* Each lever is judged after the tree and its repair or at global route, and
  each run that decided one is recorded with its figures.


Size and COLUMNS
================

``COLUMNS`` sets the output columns per tile. Values of 1 to 3 were accepted,
2 was planned, and only 2 is built, because it alone gives 256-bit weight beats,
four weight macros and six accumulator macros in a tile, and so the 46 macros
of the cluster.

The first estimate of about 118,000 cells (26,000 a tile and 14,000 at the top)
was made before synthesis. With ``COLUMNS = 2`` the planned size is corrected to
what the frozen RTL gives, about 18,300 routed cells a tile and 17,000 at the
top, or about 91,000 for the cluster. Nothing is added to reach a size. The
build of the final floorplan gives these counts.

========================= ============ ============== ============ ============
Level                     Synthesized  Placed cells   Routed       Ceiling
                          cells        (no taps)      cells        (cells)
========================= ============ ============== ============ ============
``dpu_tile``, each        14,946       16,217         18,387       36,000
``dpu_cluster``, own      10,429       12,395         16,885       28,000
cluster with four tiles   70,213       77,263         90,433
========================= ============ ============== ============ ============

The ceiling of each level is twice its estimate (the corrected 18,000 for the
tile, the first 14,000 at the top), because synthesis settings alone can move
a count by half. Sign-off holds the synthesized count of each level to at
most 1.5 times its ceiling. ``COLUMNS = 3`` would come nearer the first
estimate but would need six weight macros and ten accumulator macros in each
tile, against the requirements' 46 macros.


Freeze
======

The RTL was first frozen at commit ``1657132``, after both levels passed their
whole sign-off on it. A second review of the plan then changed it in two
places (R11 and R13 in the design review): the accumulate step rounds at the
alignment, and both resets are synchronized for their assertion. The first
change is inside the accumulate loop and the second reaches every register's
reset, so both were made in the RTL and the whole design was rebuilt and signed
off again, rather than patched into the routed database. The RTL was frozen
again at commit ``20670af``. Sign-off of that design then showed that synthesis
had merged the core reset's test bypass into other logic (R16), so
``reset_sync`` now instantiates the bypass as a kit cell of its own. That is the
only change since, and the RTL is frozen at commit ``5898f3d``. A later change
of the RTL needs a reason from a report, a review or a failing test.
