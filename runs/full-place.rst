Full design placement
=====================

These runs placed the full top level (probe input, projection, engine,
output unit and host path) with four and with five engine multipliers, to
count placed instances and to see the placed timing before the outline is
frozen. The second pair of runs (em4-place-2 and em5-place-2) was built from
a clean export of commit 12cf9dc with ``make tech synth place``. The first
pair used the committed top with an engine revision that was then only in
the working tree, and is kept in the table of runs for comparison.

Timing is taken after placement and repair to the 10% margin, with
estimated wires and ideal clocks, one corner loaded at a time, from the
constraints of each mode (scan cells and clock gates in, 5% derates, 3% setup
uncertainty). Hold at this stage says little.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure (commit 12cf9dc)
     - 4 multipliers
     - 5 multipliers
   * - synthesized cells
     - 53,389
     - 57,615
   * - registers
     - 10,800
     - 11,391
   * - placed instances, taps left out (17,303 taps)
     - 64,377
     - 68,920
   * - start utilization (synthesized cells, scan left out)
     - 42.0%
     - 45.0%
   * - placed cell area
     - 674,353 um2 (51.8%)
     - 720,670 um2 (55.3%)
   * - longest macro read net
     - 21.9 um
     - 21.6 um
   * - test enable tree
     - 353 buffers, 3 levels
     - 380 buffers, 3 levels
   * - func, ss: worst slack / TNS (ns)
     - -0.124 / -0.551
     - -0.193 / -0.649
   * - func, ff: worst hold slack (ns)
     - 0.082
     - 0.095
   * - shift and capture, ss: worst setup slack (ns)
     - 8.217
     - 8.894
   * - shift and capture, ff: worst hold slack (ns)
     - 0.082
     - 0.059
   * - synthesis and place stages, 8 threads
     - 2 min
     - 2.6 min

Both meet the placement goal of -0.625 ns. Four multipliers are nearer the
planned 38,000 instances, though both are far above it. With five, the
synthesized area breaks the 44% start target by one point, and the floorplan
check fails on it::

    FAIL start_utilization: 57808 synthesized cells, 585877 um2 without scan, 45.0% of the free area (at most 44.0%)

With four it passes all 17 items.

The 50 worst func paths at ss, by module:

.. list-table::
   :header-rows: 1
   :widths: 30 20 22 28

   * - from and to
     - paths (4 / 5)
     - worst ns (4 / 5)
     - example
   * - ``u_engine/u_lane/u_mul``
     - 42 / 35
     - -0.124 / -0.179
     - ``lane[k].u_lane/u_mul/b_q`` to ``u_mul/product``
   * - ``u_engine/u_func``
     - 2 / 4
     - 0.125 / -0.193
     - ``cordic_stage[0]`` to ``cordic_stage[1]``
   * - ``u_proj_array`` to ``u_mac``
     - 3 / 3
     - 0.178 / 0.038
     - ``sample_q`` to ``u_macN/product``
   * - ports to ``u_cfg_regs``
     - 3 / 8
     - 0.202 / -0.008
     - ``probe_last``, ``probe_valid`` to the frame counters

The engine's worst paths are the first stage of a lane multiplier: from the
operand register through the partial products and a chain of full adders
(about 1 ns each at ss) and the final carry to ``product``, 28 cells. With
five multipliers the first CORDIC stage of the function unit, 44 cells deep,
comes to the top. Splitting the multiplier's compression from its final
addition, or two CORDIC iterations less per stage, would cut these. The port
paths run from ``probe_last`` and ``probe_valid`` at their 5.0 ns input delay
through the frame counters of ``u_cfg_regs``. The projection MAC has the
same multiply and add pattern at 16 bits.

A clock tree on the committed four-multiplier placement (run em4-cts-2)
gave a core tree of 3.34 ns to 3.50 ns latency and 158 ps skew, with 162 ps
of largest slew at a register at ss. After repair to the 6% margin the func
worst setup slack at ss was +1.143 ns, with the engine multipliers still 41
of the 50 worst paths, and the worst hold at ff +0.137 ns in every mode, all
with estimated wires. The working-tree netlist had given +1.093 ns (run
em4-cts-1).

The flow's repair after placement goes by a path from ``scan_en`` to the
test enables of the fabric registers, which the flow constraints time from
``core_clk`` with 4.6 ns to 7.1 ns of negative slack and which no repair can
mend. Repair sets those ends apart, but it also leaves about 380 ends short
of the margin, and before the test enable tree was kept as built it grew
that tree from 3 to 19 levels. The flow constraints should give ``scan_en``
to the fabric registers a bound of its own, as the shift constraints do.

Not run: routing and sign-off for these netlists, and the clock tree with
five multipliers. The early sign-off run (constraints and taps) passed on
the four-multiplier placement.
