===========
Clock trees
===========

The block has two clock trees and a buffer tree for the scan enable. The
core clock reaches 8,525 sinks (registers, clock gate cells and the clock
pins of the nine SRAMs) and the fabric clock 278. The tree builder builds
each clock from its port with ``clkbuf_16``, ``clkbuf_8`` and ``clkbuf_4``
cells, a ``clkbuf_16`` at the root and a skew bound of 0.25 ns, and times
what it builds at ss. The tree hook (``flow/cts_repair.tcl``) then adds the
upper levels of the scan enable tree, applies the fence rule, brings the
clock nets to their slew aims and repairs timing with the tree built.

Limits and aims
===============

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - item
     - value
     - judged on
   * - transition at every pin of a tree, ss
     - 0.75 ns
     - extracted layout
   * - transition at a register or SRAM clock pin, tt
     - 150 ps
     - extracted layout
   * - clock arrival at a port register against the mean over the port
       registers, ss
     - 0.5 ns
     - extracted layout
   * - worst load slew of a trunk net, ss
     - 0.30 ns
     - placement estimate in the tree hook
   * - worst load slew of a leaf net, ss
     - 0.40 ns
     - placement estimate in the tree hook

A trunk net drives only tree buffers. A leaf net drives registers, clock
gate cells or SRAMs. The aims apply to the placement estimate that the tree
hook sees, and they are set from what extraction of the routed layout gave
on the same nets. Trunk nets that end in the channels between macros
extracted at up to 2.1 times the slew estimated after the tree, because the
router takes them round the macros and along the crowded channels
(``clknet_6_0_0_core_clk`` of signoff-5, 0.415 ns estimated and 0.875 ns
extracted). 0.75 ns divided by 2.1 is 0.36 ns, and the trunk aim keeps 15%
of that in hand. Leaf nets are short and extracted at up to 1.35 times their
estimate, so the leaf aim of 0.40 ns gives about 0.54 ns and leaves room
for the hold buffers and antenna diodes that later stages add.

Levels
======

The core clock's tree has nine levels below the port. Levels 1 to 6 form
the trunk that spreads the clock over the die, level 7 feeds the leaf
clusters and levels 8 and 9 are the leaves. The clock gate cells of the
engine, the probe FIFO and the output unit sit at levels 4 to 6, each with
a subtree of its own. Each gate is moved to the middle of its registers
before the tree is built (``flow/cts_setup.tcl``): left where placement
put it, the engine's gate stood at the west end of its 1,369 registers, its
output net reached the subtree's root buffers 440 and 870 um away at 0.99
ns of slew at ss, and its registers were the port skew's worst in
signoff-6. The gates' enables had over 4 ns of setup slack there. The
tree builder balances a gate's branch against the rest only coarsely, so
after the tree a gate whose port registers arrive more than 0.2 ns before
the clock's mean gets clock buffers in front of it, one at a time, until
they do not (``flow/cts_repair.tcl``). With the clock gating of the power
recovery, the 65 output registers behind ``u_est_out/u_out_gate`` were
0.55 ns early at sign-off without that buffer (trial gate14). The
figures below are those of the routed layout of
run trees-12, extracted by sign-off at ss. The wire of a net is given as
the half perimeter of the box round its pins.

.. list-table::
   :header-rows: 1
   :widths: 10 10 34 14 16 16

   * - level
     - nets
     - drivers
     - largest fanout
     - largest wire (um)
     - worst slew (ns)
   * - 1
     - 1
     - ``clkbuf_16``
     - 1
     - 552
     - 0.200
   * - 2
     - 1
     - ``clkbuf_16``
     - 2
     - 925
     - 0.371
   * - 3
     - 2
     - ``clkbuf_16``
     - 3
     - 808
     - 0.329
   * - 4
     - 6
     - ``clkbuf_16``, ``clkbuf_8``, one gate
     - 5
     - 610
     - 0.295
   * - 5
     - 18
     - ``clkbuf_16``, ``clkbuf_8``, ``clkbuf_4``, one gate
     - 13
     - 496
     - 0.233
   * - 6
     - 69
     - ``clkbuf_16``, ``clkbuf_8``, ``clkbuf_4``, 29 gates
     - 7
     - 681
     - 0.459
   * - 7
     - 147
     - ``clkbuf_8``, ``clkbuf_16``, ``clkbuf_4``
     - 16
     - 1225
     - 0.667
   * - 8
     - 1141
     - ``clkbuf_4`` (646), ``clkbuf_16``, ``clkbuf_8``
     - 22
     - 598
     - 0.202
   * - 9
     - 41
     - ``clkbuf_4``, ``clkbuf_16``, ``clkbuf_8``
     - 13
     - 374
     - 0.143

The fabric clock has four levels of ``clkbuf_16`` (one ``clkbuf_8``), a
largest fanout of 24 and a worst slew of 0.195 ns.

Where the buffers sit
=====================

Every buffer of a tree sits in the free rows or in the logic, outside the
macro halos and the placement blockages of the channel mouths and gaps. A
clock buffer whose loads all lie in one macro fence joins that fence, by
the fence rule of the floorplan section (Channels and fences). This takes
in the leaves of the fence registers and, where every leaf below it lies in
the same fence, the trunk buffer that feeds them, so that one trunk wire
enters the channel. Trunk buffers held outside the fences had to drive
their channel leaves from the control strips, and the parallel trunk wires
there pushed the enable nets of the SRAM input registers round the state
memory (run trees-4). The scan enable buffers join no fence.

Slew repair in the tree hook
============================

After the fence rule, every clock net whose worst load slew at ss is over
its aim is mended in rounds, four at most, with the fence rule and
legalization after each round:

#. the driver takes the largest size of its cell (``clkbuf_16``),
#. a driver already at that size, outside the fences and with no load in
   one, has its loads cut at the widest gaps along the longer side of their
   box, into as many parts as the slew is multiples of the aim, and each
   further part gets a copy of the driver on the same input net, so that
   the branch keeps its depth,
#. such a driver with one load moves next to it.

Nets at the fences get no copies and no moves. More cells and wires there
crowded the channels: global routing failed with copies for the fence
leaves (trees-6), and legalization failed with copies for the trunks above
them (trees-7). What is left there goes to the ECO, which moves leaves that
lie far from their sinks.

With the clock gating, the routed trees left slews that the tree stage
cannot see, and the ECO's clock pass, on the extraction of the routed
design, adds three kinds of clock buffer:

#. a trunk net over 0.6 ns at ss whose driver is a ``clkbuf_16`` gets a
   second ``clkbuf_16`` beside the driver for the loads beyond the widest
   gap between them (a trunk into the ``u_mat1`` and ``u_mat2`` fence
   leaves, 1,888 um, left 12 leaves at up to 0.79 ns in signoff-11),
#. an input port whose loads lie more than 400 um from its pin gets a
   buffer beside the pin for all of them, a ``clkbuf_16`` for a clock: the
   tree repair's copy of the root buffer, at the middle of its loads, had
   taken each clock port's net to about 960 um, which sign-off, driving the
   port with the specification's ``buf_4``, read at 0.95 ns at ss,
#. a leaf whose port registers are clocked more than 0.42 ns before the
   port registers' mean at ss gets a ``clkbuf_8`` in front of it, to keep
   the port skew inside 0.5 ns after the tree stage's buffers in front of
   early gates.

The port buffers add the same delay to every register of the clock, which
the port budgets, counted from the mean, do not see.

A leaf whose sinks see over 0.2 ns at ss takes a larger clock buffer
(``clkbuf_8`` for a smaller one, ``clkbuf_16`` for ``clkbuf_8``); if its
sinks lie more than 300 um apart along the longer side, the part beyond the
widest gap, away from the driver, gets a copy of the driver; and the driver
moves to the middle of its sinks only where a free stretch lies within
100 um of it. Moved to a free stretch 475 um from the middle of three
sinks spread over 615 um, a leaf of trial p1 left its registers at 251 ps
at tt, and a ``clkbuf_4`` leaf at the middle of its seven registers left
them at 151.8 ps in trial p3.

On the signoff-5 placement the repair took the ``clkbuf_8`` trunks there to
``clkbuf_16``, and the trunks that feed fence leaves stayed at up to 0.55 ns
on the global-route estimate (trees-5, not routed). On the placement of the
present flow the builder's tree is within the aims after the fence rule,
the hook changes no clock buffer, and every level is under 0.75 ns once
routed (trees-12).

Scan enable tree
================

The scan enable tree has five levels: a ``buf_16`` root at the pin, a
``buf_16`` top for each 2000 um tile, a ``buf_16`` mid for each 1000 um
tile with up to 16 trunks, a ``buf_12`` trunk for each 700 um tile with up
to 16 leaves, and a ``buf_8`` leaf for each 150 um tile with up to 40
enables. The trunks and leaves are built after the first global placement
and the root, tops and mids after the clock tree, as the floorplan section
describes. The tree hook leaves the scan enable tree as built. Resized and
split there, its buffers crowded the rows beside the fences and moved the
enables of the SRAM input registers, and setup at the finish stage fell by
2.6 ns (all levels, trees-8) or 0.95 ns (root, tops and mids, trees-9), and
one more mid (a mid for every 6 trunks) cost 1.8 ns (trees-13). The ECO
moves leaves whose enables see over 0.6 ns at ss and resizes the drivers of
pins over 0.64 ns. The net of the mid that drives 12 trunks stays at
0.80 ns at ss (trees-12). A top, mid or trunk whose loads see over 0.6 ns
is split into parts of equal count along the longer side of its loads;
cut at the widest gaps, as before trial e2, a mid kept one trunk, a copy
took one more and the last copy drove the other 12 over 1,797 um
(0.91 ns at ss, trial r1).
