Metal-only ECO guide
====================

Release 1.2 and later carry spare cells at both levels and a metal revision in
the REV register, so that a logic fix can be made in metal and vias only, on
base layers that are already made. A metal-only ECO is written as a
description, applied to the routed database by a scripted stage, and signed
off against the base with the base layers frozen.

Spare cells
-----------

The layout flow inserts the spares after global placement, so they are not
part of the RTL, the bench or its mutants. Every group holds the same cells,
chosen for a status bit, a read-multiplexer bit, a compare or a counter bit.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - cell
     - count
     - use
   * - ``DFFHQNx1_ASAP7_75t_L``
     - 2
     - status bit, counter bit, a retimed flag
   * - ``NAND2x1_ASAP7_75t_L``
     - 2
     - gating, an enable, a counter's carry
   * - ``NOR2x1_ASAP7_75t_L``
     - 2
     - gating, a zero detect
   * - ``AOI22x1_ASAP7_75t_L``
     - 1
     - one bit of a read multiplexer
   * - ``XOR2x1_ASAP7_75t_L``
     - 1
     - a compare bit, a counter's sum bit
   * - ``INVx1_ASAP7_75t_L``
     - 2
     - polarity
   * - ``BUFx2_ASAP7_75t_L``
     - 1
     - a long or loaded net
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - ties every spare input of the group

The kit has no two-input multiplexer, so the AOI22 stands in for a read-mux
bit. The tile has 20 groups and the top 18, placed at the centres of a
clustering of the placed logic, so that no logic cell is far from a group.
From release 1.4 the top adds two richer groups, one beside the cells that
drive the register port's read register ``read_hold`` and one beside that
register, where release 1.3's change found no single group large enough
(R37). Each holds two flip-flops, four NAND2, four NOR2, two AOI22, two
``AO22x1_ASAP7_75t_L``, an XOR2, two inverters, a buffer and a tie cell.
The spare map of each level (``LEVEL.spares.txt`` and ``LEVEL.spares.json`` in
the hand-off) gives every group's centre and every spare's cell and place,
and ``make check-spares`` holds each group to its mix, its inputs to the tie
net and its outputs to no load.

Spare cells are named ``spare_gNN_KIND_K`` (``spare_g07_nand2_1``), and each
group's tie cell is ``spare_gNN_tie_0`` on the net ``spare_gNN_tie``. The
gates and the tie cell are ``dont_touch``, so that no repair resizes or
removes them.

A spare flip-flop's clock pin is connected to the clock port's net before the
clock tree is built, so the tree builder takes it as a sink and the ECO never
has to touch a cell of the tree. A spare flip-flop is then used by moving only
its D and QN pins. Each group's flip-flops take the clock of the registers
around the group. At the top, a group where ``cfg_clk`` holds at least a
quarter of the 25 nearest registers has one flip-flop on each clock. Spare
flip-flops have no reset and no scan input, and stay out of the scan chains.

From release 1.4 the top's link capture registers, and the memories that they
write, hang on early branches of the clock tree, and the spare flip-flops do
not. On a trial layout at 850 MHz (run record 014, round 1) the spares were
clocked 216.8 to 228.4 ps after the clock port at FF, the early registers
185.3 to 189.5 ps, and the earliest ``op_data`` bit reached its port buffer's
output at 206.1 ps (R49). A spare that takes a link input therefore misses
hold by about 22 ps before any wire, and needs that much delay in front of it,
from spare buffers and inverters, for the stage's hold check to pass.

Metal revision
--------------

REV (register port, address 7) reads the base revision in bits [15:8] and the
metal revision in bits [7:0]. Each metal revision bit has a pair of tie cells,
``u_reg_port.u_metal_rev.g_bit[i].u_tie_hi`` and ``...u_tie_lo``, which abut
in one row beside the register port's read path and are fixed. The bit's net
connects to one cell of its pair, and the other cell drives an open net of its
own. Every ECO sets a new metal revision by swapping the nets of the pairs
whose bits change. Release 1.2 ships metal revision 0, and release 1.3 sets
metal revision 1 by swapping the nets of bit 0's pair. The hand-off's spare
map of the top gives the pairs' places.

Writing a description
---------------------

An ECO description is a text file under ``eco/``, one for each ECO, and is
reviewed like RTL. Each line is one step, and ``#`` starts a comment.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - step
     - meaning
   * - ``release INST/PIN``
     - disconnects the pin from its net
   * - ``connect INST/PIN NET``
     - connects the pin to a net of the base, or to a new net of that name
   * - ``connect INST/PIN @INST2/PIN2``
     - connects the pin to the net that ``INST2/PIN2`` is on in the base

Names are those of the routed netlist (``final.v``), written without escapes
(``u_reg_port.u_metal_rev.g_bit[0].u_tie_lo/L``). A spare input must be
released from its tie net before it is connected. A logic cell's input can be
moved to a new driver by releasing it and connecting it again, but only a spare
or a tie cell of a metal revision pair may drive a net that the ECO connects.
A new net must not take the name of an instance.

The description is refused, and the stage does not start, when it names an
instance that is not in the base, drives a net from an output of a cell that
is neither a spare nor a revision tie cell, connects an input of a logic cell
that was not released first, connects a pin that is still on a net, leaves a
net with two drivers or none, leaves a released input open, or asks to add,
move, resize or remove a cell. ``make check-eco-rejects`` shows each refusal
on a small netlist.

Every ECO also changes the RTL. The change is committed on the release's own
branch as a patch against the base's RTL, so that ``rtl/`` stays as the base
was built and plain ``make`` rebuilds the base layouts unchanged. The patched
copy is synthesized with the grade's constraints, and that synthesis is the
netlist that sign-off proves the changed layout against. The copy is also the
RTL that the bench runs at the new metal revision. Release 1.3 is built this
way from its commit ``f775a6e`` (``eco/m1/rtl.patch``, ``make m1-rtl
m1-synth``). Base revision 2 takes release 1.3's change into ``rtl/``, so main
carries no patch and no description of a change.

The two grades' spares stand in different places, so each grade has a
description of its own (release 1.3's ``eco/m1/dpu_cluster.eco`` and
``eco/m1/dpu_cluster-1g.eco``). A description names the base nets that it
reads by their names in the routed netlist, which differ between grades, and
lists each one's function at the head of the file. Those functions are
proved by sign-off's ``equiv`` against the synthesis of the patched RTL.

Running the stage
-----------------

::

  make eco-stage eco-gds [GRADE=1g] ECO=eco/NAME.eco [BASE=build/dpu_cluster OUT=build/dpu_cluster-NAME]

``ECO`` must be given. The base and the result default to the grade's routed
top and a folder beside it. The stage runs in three sessions:

#. The edit session reads the base's routed database, applies the
   description, removes the wires of the nets that it touched, and writes the
   edited layout (``eco_edit.def``).
#. The routing session reads the edited layout with every other net turned
   into fixed special wiring of the same shapes (``scripts/hold_nets.py``),
   routes the touched nets globally and in detail, and fails if the router
   leaves a violation. Left as ordinary wires, the neighbours of a new
   connection are ripped up and rerouted by the detailed router to clear its
   own violations, whatever their wire type or ``dont_touch`` flag says.
   Release 1.3's change at 850 MHz moved two untouched nets that way.
#. The wiring of the touched nets is spliced into the edited layout
   (``scripts/splice_nets.py``), and the check session reads the result, writes
   the database and netlist, extracts with the rules and tool that sign-off
   uses, reads the constraints after the parasitics, as sign-off does, and
   fails on any of these:

- a router or antenna violation anywhere in the layout;
- negative setup slack at SS or hold slack at FF;
- a pin over its slew or load limit.

A comparison of the base and the result in DEF then fails the stage if a
cell was added, moved, resized or removed, fill and decap included, or if any
net that the description did not touch has other wires or pins.

Held wires carry the shapes of the base but not the clock nets' non-default
rule, so the router spaces a new wire from a clock wire by the technology's
own rules only. A pin whose access points are all covered by held wires stops
the routing session with the pin's name, and the description has to take
another spare. At 1 GHz that happened to one NOR2 output, and a NAND2 beside
it left spacing faults among the new wires, so the read term of that grade
takes a gate of a third group. It writes
``eco_compare.rpt`` with the nets rerouted, and ``metal_eco.rpt`` with the
timing through every touched net. ``make eco-gds`` merges the result's GDS with
the tile's.

Signing off
-----------

Each ECO gets a sign-off configuration of its own for each grade, like
release 1.3's ``signoff/dpu_cluster-m1.toml`` and
``signoff/dpu_cluster-1g-m1.toml``:

- ``design`` names a design file whose file list holds the patched RTL, and
  whose bench runs expect the new metal revision (``+metal_rev=N``);
- ``files.synth`` is the synthesis of the patched RTL;
- ``[frozen]`` starts from the base's ``final.def`` as ``make`` rebuilds it,
  and keeps ``base_layers``, ``ports``, ``pins``, ``pin_order`` and
  ``outline``;
- ``[[goal]]`` entries hold ``cells_added``, ``cells_removed``,
  ``cells_resized`` and ``cells_moved`` to 0, and ``nets_rerouted`` to the
  number of nets that the description touches.

Sign-off must give SIGNOFF PASS with the release bars. Release 1.3 then
timed the new bit's set, clear, hold and read paths on sign-off's netlist and
parasitics (``make m1-paths`` in its commit), and the gate-level runs read REV
and the new bit from the changed netlist.

Release 1.2's rehearsal, which set metal revision 1 on the routed cluster at
850 MHz with bit 0's pair alone, is retired. Its description remains a test
case of the description check and of the stage's slack refusal (``make
check-eco-slack-rejects``, on the 850 MHz routed top under a core clock of
1000 ps, 176 ps short; on release 1.4's top it read setup -51.9 ps and was
refused), and its figures remain in the release 1.2 run record.

Limits
------

The stage works on the top level. A tile ECO would need the same stage on
the tile's database and a new abstract and views for the top, and has not been
tried. An ECO that needs more spares than one group holds near its logic
takes longer wires, which the stage's timing checks judge. Release 1.3 took two
groups at 850 MHz and two groups and a gate of a third at 1 GHz for one sticky
bit with a synchronous reset, because a spare flip-flop has no reset and gives
only QN, and the kit has no multiplexer.
