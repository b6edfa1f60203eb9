Full design placement
=====================

These runs placed the full top level (probe input, projection, engine,
output unit and host path) with four and with five engine multipliers, to
count placed instances and to see the placed timing before the outline is
frozen. The top was the committed one. The engine was the revision then in
progress in the working tree (with its new ``engine_select`` module), because
the committed engine included a file that was no longer in the repository, so
these figures must be taken again once that revision is committed. Each
netlist was synthesized with the team's script and constraints into a
scratch folder.

Timing is taken after placement and repair to the 10% margin, with
estimated wires and ideal clocks, one corner loaded at a time, from the
constraints of each mode (scan cells and clock gates in, 5% derates, 3% setup
uncertainty). Hold at this stage says little.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - 4 multipliers
     - 5 multipliers
   * - synthesized cells
     - 52,877
     - 57,101
   * - registers
     - 10,799
     - 11,392
   * - placed instances, taps left out (17,303 taps)
     - 64,732
     - 69,432
   * - start utilization (synthesized cells, scan left out)
     - 41.9%
     - 44.7%
   * - placed cell area
     - 679,820 um2 (52.2%)
     - 722,589 um2 (55.5%)
   * - longest macro read net
     - 19.5 um
     - 19.8 um
   * - func, ss: worst slack / TNS (ns)
     - -0.303 / -0.583
     - -0.182 / -0.549
   * - func, ff: worst hold slack (ns)
     - 0.146
     - 0.166
   * - shift and capture, ss: worst setup slack (ns)
     - 8.152
     - 8.674
   * - shift and capture, ff: worst hold slack (ns)
     - 0.146
     - 0.166
   * - place stage run time, 8 threads
     - 92 s
     - 94 s

Both meet the placement goal of -0.625 ns. Four multipliers are nearer the
planned 38,000 instances, though both are far above it. With five, the
synthesized area breaks the 44% start target by 0.7 points.

The 50 worst func paths at ss, by unit:

.. list-table::
   :header-rows: 1
   :widths: 20 20 12 16 32

   * - from
     - to
     - paths
     - worst (ns)
     - example
   * - ``u_engine``
     - ``u_engine``
     - 41 (4) / 35 (5)
     - -0.303 / -0.122
     - ``lane[k].u_lane/u_mul/b_q`` to ``u_mul/product``
   * - ports
     - ``u_cfg_regs``
     - 7 / 10
     - 0.062 / -0.011
     - ``probe_last`` to ``in_flight`` and ``g_geom[g].count``
   * - ``u_proj_array``
     - ``u_proj_array``
     - 2 / 5
     - 0.202 / -0.182
     - ``sample_q`` to ``u_macN/product``

The engine's worst path is the first stage of a lane multiplier: from the
operand register through the partial products and five full adders in
series (about 1 ns each at ss) and the final carry to ``product[44]``, 29
cells and 11.94 ns of arrival against 11.64 ns required. Splitting the
compression from the final addition, or a flatter reduction tree, would
cut it. The port paths run from ``probe_last`` at its 5.0 ns input delay
through the frame counters of ``u_cfg_regs``, and would clear with a
register on the beat flags. The projection MAC has the same multiply and
add pattern at 16 bits.

The floorplan check passed all 17 items with four multipliers. With five it
failed only on the start utilization::

    FAIL start_utilization: 57294 synthesized cells, 581607 um2 without scan, 44.7% of the free area (at most 44.0%)

A first clock tree on the four-multiplier placement (run em4-cts-1) gave a
core tree of 3.07 ns to 3.24 ns latency and 173 ps skew, with 163 ps of
largest slew at a register at ss. After repair to the 6% margin the func
worst setup slack at ss was +1.093 ns, with the engine multipliers still
the worst 45 of 50 paths, and the worst hold at ff +0.120 ns, both with
estimated wires.

The flow's repair after placement went by a path from ``scan_en`` to the
test enables of the fabric registers, which the flow constraints time from
``core_clk`` with 4.6 ns to 6.8 ns of negative slack and which no repair
can mend. Repair set those ends apart, but it also left 367 ends short of
the margin. The flow constraints should give ``scan_en`` to the fabric
registers a bound of its own, as the shift constraints do.

Not run: routing and sign-off for these netlists.
