First sign-off of the routed tile
=================================

The tile was taken from its placed database through the clock tree, routing on
M2 to M6, fill and extraction to GDS (``make finish gds views``), and the whole
sign-off was run on it at every mode and corner (``make signoff-tile``). The
first run failed four checks. After three script changes the second run gave
SIGNOFF PASS, and its figures are in ``signoff.csv``.

Clock tree
----------

The macros' clock pins were first taken off the tree while it was built and
joined again after it. Every macro clock pin is driven alone by its own clock
gate next to the macro, so this left the gates as ``ICGx1`` cells that the
builder never sized. The macro clock edge was 400 ps slow at SS and the macros
were clocked 200 ps after the registers, which turned the macros' 50 ps hold
requirement into 1,088 failing endpoints. Hold repair stopped at its buffer
limit with hold still 71 ps short.

::

  [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 3552 buffers
  1   31.1  396.7  145.5 1496.3 ^ ...g_slice[2].u_sram.u_cg_read.u_icg/GCLK (ICGx1_ASAP7_75t_L)

With the macros left on the tree, the builder sizes and balances their gates.
Macro clock pins then arrive within about 20 ps of the registers, and the same
repair needed 1,296 buffers and met hold.

=============================== ================ ==================
Macros during tree building     Off the tree     On the tree
=============================== ================ ==================
Hold endpoints before repair    1,088            672
Hold buffers after the tree     3,552 (limit)    1,296
Worst hold after repair (FF)    -71.5 ps         +6.7 ps
=============================== ================ ==================

Routing
-------

The first detailed route left six M4 spacing markers where macros of one
column abutted. Each macro's obstruction covers M4 whole, and wide metal wants
72 nm of space, while the stacked macros stood 32 nm apart. The floorplan now
keeps 96 nm between macros of a column, and every later route closed with no
marker and no overflow.

Sign-off
--------

The first run failed these checks::

  FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
  FAIL  electrical   fail port_buffers: 6 ports meet logic with no buffer or pad between: bc_first, bc_last, bc_pass_first, bc_valid, dr_req and 1 more
  FAIL  ir           fail drop/VDD: 0.58457 % (at most 0.5), 4.09 mV at u_acc_store.g_bank[1].g_slice[0].u_sram.u_mem
                     fail drop/VSS: 0.52457 % (at most 0.5), 3.67 mV at u_acc_store.g_bank[1].g_slice[1].u_sram.u_mem
  ERROR record       runs/signoff.csv has no row for dpu_tile

The drop was worst at the register files. A macro draws all of its 3 or 4 mW
through its M4 bars, and at the core strap pitch of 5.4 um only one or two M5
straps of each rail crossed an 8.36 um register file. The macro grid now adds
M5 straps at 1.8 um over every macro, joined to M4 below and M6 above. Every
input of the tile now meets a buffer first, and ``test_mode``, which the tile
never reads because it takes its reset registered from the top, is listed under
``[[allow]]``. The record row came from the final run with ``--record``.

================================ ============== ==============
Figure                           First run      Final run
================================ ============== ==============
Verdict                          FAIL           PASS
Setup slack, func SS             +45.0 ps       +55.0 ps
Hold slack, func FF              +2.7 ps        +6.1 ps
Static drop, VDD                 0.58%          0.46%
Static drop, VSS                 0.52%          0.31%
Total power (workload, TT)       42.42 mW       42.48 mW
Macro power                      34.20 mW       34.20 mW
================================ ============== ==============

Final run
---------

::

  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  figures: ... power_mw=42.481 period_ns=1.176 setup_slack_ns=0.055048 hold_slack_ns=0.006122
  SIGNOFF PASS dpu_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=========================== ========== ========== ==========
Corner                      SS         TT         FF
=========================== ========== ========== ==========
Setup slack, func           +55.0 ps   +297.9 ps  +332.4 ps
Hold slack, func            +25.7 ps   +13.7 ps   +6.1 ps
Mean clock arrival          177.9 ps   129.8 ps   103.5 ps
Port register skew          7.5 ps     5.5 ps     5.5 ps
=========================== ========== ========== ==========

No path fails at any corner in either mode, so every TNS is 0. The worst setup
path runs from a multiplier exponent register to the alignment shift register.
The worst hold path is the input ``bc_data[185]`` into its input register at
FF, and the 6.1 ps there is the margin left inside the tile for flat timing at
the top. Clock skew over all registers is 15 ps and the largest clock slew at a
register is 31.6 ps at TT.

The macro share of the power analysis is 34.2 mW against the stated
4 x 4 mW + 6 x 3 mW = 34 mW, because the analysis reads copies of the macros'
Liberty without their internal power and leakage, and adds only the switching
of the nets at their pins. With the placeholder's 1.345 pJ on every clock edge
kept, the macros would be counted twice.

The routed layout has 18,067 placed cells (2,605 um2 without fill and taps),
1,746 hold buffers, 287 input buffers and 103 clock buffers, on a die of
89.4 x 173.9 um. The flow reports 48% utilization of the core (cells, taps and
macros), and sign-off 63% against its own core figure of 10,905 um2. The
tile's utilization target stays listed as the project's own open miss.

Not checked: the tile's timing views were written and not yet read by the top,
and flat timing across the hierarchy has not been run. Macro timing and power
rest on the kit's typical-only placeholder views, so every figure that touches
a macro is an estimate.
