Closure runs after release 1.0
==============================

These runs followed the release run signoff-6 (commit d34f343), which
failed placement on five tie cells and left the port skew, 77 slew misses
at ss and the global route margin open. Each run took the synthesized
netlist of the RTL freeze through the flow of the commit named, with 8
threads unless another count is given. Runs named "on the route of" reused
the routed database of an earlier run and redid only the ECO and the
finish stage; the flow is deterministic at a fixed thread count, so such a
run gives the same layout as a whole run of its commit at 8 threads.
Sign-off figures come from ``signoff run --only clocks,electrical`` (and
``placement`` where named) on the finished layout, the margins from ``make
check-margins`` and setup and hold from ``make finish-timing``.

Row levels
----------

closure-1 (0ffc79c) added a one-site row on each of the eight row levels
that the cut under hard blockages empties, in the tap cell step. The
placement check of closure-2, on its layout, still failed with the same
region fault on five tie cells, and the saved databases showed why: the
power grid step removes rows that no strap can reach, and it took out the
eight one-site rows again, so the final layout had 500 row levels for 508
row pitches as before. Since 785c5a9 the rows are added after the power
grid (``flow/pdn_pins.tcl``), at the core's west edge under the first
macro, and in closure-3 sign-off's placement check passed with no fault
(``signoff run --only placement``: 4 of 5 items, the fifth asking to remove
the pending row). The early sign-off on the placed design of closure-3
passed as well (tap rows, constraints, exceptions, sdc). The row in
``signoff/pending`` is removed.

The extra rows changed the detailed placer's grid, so the placement moved:
the setup margin after placement fell from +1.453 ns (signoff-6) to +1.075
ns and after the tree from +1.268 to +0.511 ns, while the global route
margin rose from -0.124 to +0.389 ns. The worst path after placement and
after the tree is now an input port path, ``probe_last`` into the counters
of ``u_cfg_regs`` (13 cells, four of them full adders of 0.73 to 1.10 ns
each at ss); it was not the worst path in signoff-6.

Clock gates
-----------

In signoff-6 the engine's clock gate stood at the west end of its 1,369
registers, 440 and 870 um from the root buffers of its branch, and its
output net reached them at 0.99 ns of slew at ss; the registers below it
were the port skew's worst. Since 0ffc79c the tree step moves each clock
gate to the middle of its registers before the tree is built
(``flow/cts_setup.tcl``); the engine's gate moved 666 um, the twelve
entry gates of ``u_est_out`` 340 to 391 um. The gates' enables had over
4 ns of setup slack at ss in signoff-6. In closure-2 and later the gate's
output net and the engine's registers are no longer among the slew misses
or the port skew's worst.

Port skew
---------

With the engine's branch mended, the port skew's worst moved to free
branches: in closure-3 0.625 ns at ``u_est_out/est_valid`` (clocked at
4.105 ns against a mean of 3.48 ns), seven of 742 port registers over. The
ECO's clock pass now looks at every port register clocked over 0.25 ns
after the mean of its clock's port registers (its own set of port
registers is wider than sign-off's, and its mean was 0.19 ns later), and
in this order: hangs it on a nearby leaf of the same clock source (the
same gate, or none) that brings it within 0.2 ns of the mean; else gives
its leaf driver the largest clock buffer; else hangs its leaf one level up
the tree, ahead of its parent buffer, where that brings it within 0.2 ns
and no more than 0.25 ns before the mean, and where its registers' setup
slack pays for the earlier clock. A register moves only between leaves of
one source, so that no register changes its gate: a first version that
compared clocks by name alone hung six free registers of ``u_est_out`` on
a leaf behind one of its gates (trial closure-5, stopped before routing).

ECO on the routed database
--------------------------

The scan enable tree's leaves of fence registers were the largest group of
slew misses in signoff-6: a leaf serves the registers of a cluster, a
cluster in the strip between two macros takes registers of both fences,
and the leaf, a member of neither, was legalized outside them up to 500
um away (``scan_en_leaf_262`` for the ``u_mat2`` registers, 0.79 ns at
ss). The ECO now gives each fence's share of a leaf's registers a leaf of
its own inside that fence. Scan enable buffers above the leaves whose
load slew is over 0.6 ns get copies on the same input net, as many as the
slew is over 0.3 ns; the root is left whole, since a copy of it doubled the
scan enable port's load (1.67 ns at the root's input, closure-2). Long
nets that resizing cannot mend get chains of repeaters, one about every
450 um, the last next to their loads and, for a port or a register, the
first next to the driver; loads that stand apart are taken in groups.

Every new or moved cell takes the free stretch of row nearest to where it
is wanted, read from the filler cells before they are removed, inside its
fence or outside all fences, clear of hard blockages, macros and the free
site kept beside each tie cell. Left to legalization on the routed layout,
copies and repeaters went up to 1,254 um from where they were put (trial
closure-4). Two causes were found: the fence rule takes every repeater
ahead of a macro input into that macro's fence, and took the repeaters of
the long scan mode net into the fence of ``u_mat0``; and cells put in the
same stretch as resized cells were moved aside by them. The cells on free
stretches now keep the fence they were put in, or none, and are held while
the rest is legalized. A register that a fence locked next to its macro
pin is no longer resized: resized, a noise memory capture register had no
room there and was legalized 280 um from its read pin (66 fF on the pin
against 27.56, closure-2).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 14 34 40

   * - run
     - commit
     - what changed
     - result
   * - closure-1
     - 0ffc79c
     - one-site rows in the tap step; clock gates to their registers
     - flow to routing; the ECO's detailed routing of 261 nets did not
       close in 35 minutes (14 to 20 violations near (786, 469) to (797,
       510) um, the state memory's south-west corner); stopped
   * - closure-2
     - on the route of closure-1, 4 threads, the ECO of 785c5a9 before
       its last changes
     - ECO: fence leaves, scan enable splits (root included), long-net
       buffers
     - placement still fails (rows removed by the power grid); slew 40
       at ss, 4 at tt; 1 load miss (66 fF); port skew 0.655 ns; clock pin
       slew 361 ps at tt on three ``u_mat2`` registers; setup +0.483 ns
   * - closure-3
     - 785c5a9
     - rows after the power grid; root not split; locked registers not
       resized; repeater chains
     - placement passes; slew 20 at ss, 1 at tt; 1 load miss (36 fF,
       an SRAM read net's buffer legalized 145 um away); port skew 0.625
       ns, every other clock item passes; setup +0.403 ns, hold +0.048 ns;
       margins +1.075 / +0.511 / +0.389 ns
   * - closure-4
     - on the route of closure-3, 4 and 8 threads, the ECO on its way to
       26c54ca
     - new cells on free stretches
     - stopped: repeaters legalized up to 1,254 um away
   * - closure-5
     - on the route of closure-3, the ECO of 303173a without the resizing
       of late leaves
     - cells on free stretches held, fence of each kept, tie padding,
       port registers re-hung by clock source
     - slew 17 at ss, 2 at tt; 1 load miss (31.7 fF); setup +0.406 ns,
       hold +0.049 ns; no port register re-hung (no earlier leaf of the same source
       within 150 um)
   * - closure-6
     - 303173a
     - whole flow; late port registers' leaves resized
     - slew 20 at ss, 2 at tt; 1 load miss (31.7 fF); port skew 0.623 ns
       at ``u_mat2/addr0_q[2]``; setup +0.391 ns, hold +0.048 ns; margins
       as closure-3
   * - closure-7
     - 6f4f192, on the route of closure-6
     - long nets buffered against 0.5 ns, in groups; scan enable splits
       against 0.3 ns; late leaves hung one level up
     - worse: the leaves hung 0.62 ns earlier left hold at -0.062 ns and
       its repair changed 869 cells (46 moved by legalization); slew 38 at
       ss, 17 at tt, 8 at ff; 7 load misses; setup +0.371 ns; not kept
   * - closure-8
     - b9991e6, on the route of closure-6
     - long nets against the resizing's aim again, in groups; a leaf hung
       one level up only where hold pays for it (none here)
     - placement passes; slew 6 at ss, none at tt or ff; 1 load miss
       (30.85 fF at ss); port skew 0.615 ns at ``u_mat2/addr0_q[2]``;
       setup +0.391 ns, hold +0.049 ns; margins +1.075 / +0.511 / +0.389 ns

The closing run signoff-7 (f961166) has the layout of closure-8 but for
three filler cells. A first start of it at ab83f48 (signoff-7a, stopped
after the grid check) failed the grid check: the filler placement of the
ECO had put three filler cells on the one-site rows of the empty row
levels at the top of the core, where no strap reaches, and their supply
pins were cut off. Since f961166 the ECO takes filler cells off those rows;
on the layout of closure-8 redone so, sign-off's grid check passed (7 of 7
items).

After the closing run one more trial ran, closure-9: the flow of f961166
with a second repair pass of the ECO on the extraction of the first (in a
scratch copy, not committed). The second pass found 6 slew and load
misses, resized 10 drivers and put repeaters on two nets, but its
legalization check failed: the fence rule, applied again in that pass,
took seven repeaters of the first pass's chains into a macro's fence, far
from where they stand. A second pass therefore needs the fence rule to
leave the ECO's earlier repeaters alone; it is not part of the flow.

What stayed open after signoff-7
--------------------------------

- Port skew, 0.615 ns against 0.5 at seven port registers on free branches
  0.6 ns later than the mean: their nearest earlier leaves of the same
  source lie over 150 um away, and one level up is 0.62 ns earlier, more
  than their paths' hold slack allows. A tree that balances port registers
  against the others, built rather than mended, is the way left.
- Six slew misses at ss on repeaters' inputs: the chains are planned one
  repeater every 450 um in a straight line, and where the line crosses a
  macro the repeater stands at the nearest free stretch, so some wires
  between repeaters are longer. A second repair pass on the routed and
  extracted chains stopped on the fence rule (closure-9 above).
- One load miss on the noise memory's read pin ``dout0[8]`` (30.85 fF
  against 27.56): the fence strip at that pin holds no free site, and the
  nearest free stretch of the fence is 130 um away.
- The setup margins after placement (+1.075 ns against 1.25) and after the
  tree (+0.511 against 0.75), on the input port path into the counters of
  ``u_cfg_regs``; the global route margin is met.

Closure runs after signoff-7
============================

Each of these runs took the RTL of the commit named through the whole flow
with 8 threads (synthesis included), or, where named "on the route of",
redid the ECO and the finish stage on an earlier run's routed database.
The figures come from the same commands as above: ``signoff run --only
clocks,electrical,placement``, ``make check-margins`` and ``make
finish-timing``.

.. list-table::
   :header-rows: 1
   :widths: 12 14 34 40

   * - run
     - commit
     - what changed
     - result
   * - closure-10
     - ca211d4
     - the frame counts of ``cfg_regs`` choose among stepped values
       formed from the count alone (RTL)
     - margins +1.244 / +1.065 / +0.805 ns (placement 6 ps short of
       1.25, on a multiplier path of the engine); port skew 0.216 ns,
       no port register over; slew 2 at ss (the inputs of two copies of
       ``scan_en_trunk_19``, one of them 433 um from its part); no load
       miss; placement passes
   * - closure-11
     - 5eec268, on the route of closure-10, 6 threads
     - repeater chain segments over 1.25 steps split; a scan enable part
       with no free stretch within 150 um of its middle stays with its
       buffer
     - no slew or load miss at any corner; port skew 0.216 ns; clock pin
       slew 137.1 ps at tt; setup +0.685 ns, hold +0.113 ns
   * - closure-12
     - eaf6cf0
     - setup repair after placement may spend more area on slack
     - margins +1.375 / +1.211 / +0.453 ns, all met; port skew 0.266 ns;
       slew 5 at ss, all inputs of scan enable leaves below
       ``scan_en_trunk_19``, whose two parts had stayed with it; cell
       area 602,670 um2 against 595,480
   * - closure-13
     - 3e89b44, on the route of closure-12
     - such a part gets its copy beside the buffer
     - no slew or load miss at any corner; port skew 0.271 ns (0 of 741
       port registers over); clock pin slew 135.7 ps at tt; setup
       +0.540 ns, hold +0.127 ns; placement passes; margins as closure-12

The RTL change (Specification, section RTL freeze) took the input port
paths from ``probe_valid`` and ``probe_last`` off the worst lists of every
stage: they had run through four full adders of the counts' sums. The
placement margin then rested on the engine's multiplier paths, which the
setup repair after placement left 6 ps short at its default trade of area
for slack; with the core's room spent more freely it met the margin by
0.125 ns, for 1.2% more cell area.

The port skew passed in closure-10 and every later run without a change
to the tree step: the ECO's own reading found no port register more than
0.25 ns after its clock's mean (FLW-0974 and no FLW-0972), against seven
late registers of ``u_est_out`` and ``u_mat2`` in signoff-7. The tree is
balanced by the tree builder's skew bound, not built to balance port
registers against the rest, so a later layout change can bring the miss
back; the ECO's port skew pass stays in the flow for that case.

The electrical misses of signoff-7 were the ends of repeater chains whose
repeaters stood at the macros' edges, off their planned line. The ECO now
measures each segment of a chain after its repeaters have taken their
free stretches, and a segment over 1.25 steps (562 um) gets one more
repeater at the free stretch that halves it best, among the segment's
middle, the middles of the two L-shaped routes between its ends and their
corners (closure-11: one segment of 760 um split into 380 and 380 um).
The copies of scan enable buffers that split a buffer's loads had been
put at the free stretch nearest the middle of their part, which could lie
far away and lengthen the input net that they share with the buffer; a
part whose middle has no free stretch within 150 um now gets its copy
beside the buffer (closure-13). The load miss on the noise memory's read
pin did not recur on the new placement: the worst pin load is 16.06 fF
(``u_mat3`` ``dout0[13]``) against 27.56.

