===================
Technology and flow
===================

The block is built on the sky130A kit with the high-density cells
(``sky130_fd_sc_hd``) and two SRAM macros from ``sky130_sram_macros``. Nothing
from the kit is copied into the repository. ``make tech`` runs
``flow/tech/make_tech.tcl`` on the installed kit and writes the set-up into
``build/tech``. The generator can only remove cells and layers from what the
kit offers or tighten its rules, and it stops with an error where a list entry
matches no kit cell, a low-power cell of the kit is left free, or a view of an
SRAM does not look as expected. The lists and their reasons are kept in
``flow/tech/cell_lists.tcl``. The set-up, the layer RC table and the stage
margins form a pack for the chip's other sky130 hd blocks,
``flow/tech/block.mk``, which this block includes like any other. How a block
takes it is described in Integration notes, section Reuse set-up.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - file in ``build/tech``
     - contents
   * - ``tech.mk``
     - make variables: ``DONT_USE_CELLS``, ``HOLD_REPAIR_CELLS``,
       ``CTS_BUF_LIST``, ``CTS_ROOT_BUF``, routing and supply layers, paths of
       the SRAM copies and of the slow Liberty
   * - ``tech.tcl``
     - the same lists as Tcl variables, for synthesis and layout scripts
   * - ``<macro>.lef``
     - the SRAM LEF with ``ANTENNAGATEAREA 0.06`` on every input pin
   * - ``<macro>_TT_1p8V_25C.lib``
     - the SRAM Liberty without the 0.04 ns slew limit on address and mask pins

Cell lists
==========

Barred cells
------------

No step may place these cells. Each pattern must match at least one kit cell,
and every cell that the kit's Liberty marks as an isolation cell, a level
shifter, an always-on cell, a retention cell or a power switch must be barred.
The hd library has no retention flip-flop and no power switch, so those
classes are empty.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - cells
     - reason
   * - ``probe_p_8``, ``probec_p_8``
     - probe points with shapes on every metal layer, which block routing and
       the met4 and met5 straps
   * - ``macro_sparecell``
     - a cluster of spare gates for metal fixes whose only timed output is a
       constant, so synthesis could take it for a tie cell
   * - ``lpflow_inputiso*`` (5 cells)
     - input isolation, which needs a switched domain, and the block has one
       always-on domain
   * - ``lpflow_isobufsrc*`` (6 cells)
     - isolation buffers with a sleep input
   * - ``lpflow_lsbuf_*`` (7 cells)
     - level shifters, and the block runs on one 1.8 V supply
   * - ``lpflow_clkbufkapwr_*``, ``lpflow_clkinvkapwr_*``,
       ``lpflow_decapkapwr_*`` (15 cells)
     - cells on the keep-alive rail KAPWR, which the grid does not carry
   * - ``lpflow_bleeder_1``
     - discharges a switched rail in sleep, and the block has no power switch

Delay cells
-----------

The delay cells are barred in synthesis, placement, clock tree synthesis and
setup repair, and are freed only while hold is repaired. A layout step that
repairs hold must call ``unset_dont_use`` on ``HOLD_REPAIR_CELLS`` before
``repair_timing -hold`` and ``set_dont_use`` on them again after it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - cells
     - reason
   * - ``dlygate4sd1_1`` to ``dlygate4sd3_1``, ``dlymetal6s2s_1`` to
       ``dlymetal6s6s_1``
     - delay gates cost setup time and area on any path that they do not pad
       for hold
   * - ``clkdlybuf4s15`` to ``clkdlybuf4s50`` (8 cells)
     - delay buffers with slow edges, which would break the clock slew limit
       inside a tree

Clock tree cells
----------------

The tree builder uses three clock buffers, with ``clkbuf_16`` at the root.
The smaller two are left out because of the clock slew limit of 150 ps at the
typical corner. Into 30 fF (about ten registers and 100 um of wire)
``clkbuf_2`` gives 170 ps and ``clkbuf_1`` 358 ps, where ``clkbuf_4`` gives
103 ps. The clock gates are the ``sdlclkp`` cells that the ``clock_gate``
wrapper instantiates.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - cell
     - use
   * - ``clkbuf_16``
     - root and trunk, across the 2.8 mm die between the macro stacks
       (53 ps into 30 fF)
   * - ``clkbuf_8``
     - branches (69 ps into 30 fF)
   * - ``clkbuf_4``
     - leaf clusters and single SRAM clock pins

Layers
------

Signals are routed on met1 to met4 and clocks on met3 and met4. The supply
uses met4 for upright straps over the logic and met5 for the horizontal straps
over the whole core. No signal uses met5. The generator checks that these
layers are routing layers of the kit's technology LEF, that the top supply
layer lies above the top signal layer, and that every signal pin of both SRAMs
lies on a signal layer (their pins are on met3 and met4).

SRAM views
==========

The macros' Liberty sets a 0.04 ns maximum transition on ``addr0``,
``wmask0`` and ``addr1``, at the edge of its own tables. No kit cell meets it
at the slow corner: ``buf_8`` and ``buf_16`` give 47 ps into one pin, a
flip-flop 141 ps. Left in place, the limit stops design repair at the slow
corner. The run-time copy drops exactly these three lines and the generator
checks the count. The pins keep the design-wide limit of the constraints
(0.75 ns), since the timer sets a maximum transition only on the whole design,
and the sign-off configuration lists them as macro pins for that reason. Their
setup and hold constraints do not depend on the slew in the tables (0.103 ns
and -0.056 ns throughout). The placement strips beside each macro still put a
strong buffer within a few microns of each such pin.

The macros' LEF has no antenna values, so a net into an SRAM could break the
antenna rule in the GDS while the router's own check passes. The run-time copy
gives every input pin a gate area of 0.06 um2, so that antenna repair sees
these pins. Both copies keep the kit's file names, so that they stand in for
the originals in the flow.

Layer RC
========

Placement and global routing estimate wire delay from the per-layer values in
``flow/tech/layer_rc.tcl``. They come from the kit's nominal extraction rules
(``rules.openrcx.sky130A.nom.calibre``), which sign-off uses with its minimum
and maximum siblings for the fast and slow corners. Each rules table gives,
for an edge spacing s to the neighbour, a coupling capacitance to that
neighbour Cc(s) and a capacitance to the layers below and above on that side
Cg(s). A wire with a neighbour at spacing s on each side therefore has

.. math::

   C = 2 \, (C_g(s) + C_c(s))

per um. The estimate takes each layer between full layers below and above
(the rules' ``OVER n-1 UNDER n+1`` table; li1 over the substrate and met5 over
met4) and a neighbour two tracks away on each side, s = 2p - w for pitch p and
width w, which is half of the tracks in use. Resistance is the rules'
``RESOVER`` value, and vias take the kit LEF's resistance per cut. Both
readings of the rules were checked by extracting single 200 um wires: a met1
wire came out at 247.7 ohm (1.238 ohm/um), and the middle one of three met3
wires at a 1.36 um pitch had 2 x 1.47e-5 pF/um to ground and 5.93e-5 pF/um to
each neighbour, the table's values at s = 1.06 um.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 20 20 18

   * - layer
     - p (um)
     - s (um)
     - R (kohm/um)
     - C (pF/um)
     - C at s = p - w
   * - li1
     - 0.46
     - 0.75
     - 6.845e-02
     - 9.68e-05
     - 1.45e-04
   * - met1
     - 0.34
     - 0.54
     - 1.238e-03
     - 1.82e-04
     - 2.46e-04
   * - met2
     - 0.46
     - 0.78
     - 1.238e-03
     - 1.57e-04
     - 2.03e-04
   * - met3
     - 0.68
     - 1.06
     - 1.709e-04
     - 2.16e-04
     - 2.78e-04
   * - met4
     - 0.92
     - 1.54
     - 1.709e-04
     - 1.80e-04
     - 2.21e-04
   * - met5
     - 3.40
     - 5.20
     - 1.887e-05
     - 2.40e-04
     - 2.81e-04

.. list-table::
   :header-rows: 1
   :widths: 30 30

   * - via
     - R (kohm per cut)
   * - mcon
     - 9.30e-03
   * - via
     - 4.50e-03
   * - via2, via3
     - 3.41e-03
   * - via4
     - 3.80e-04

Nets without a route take the mean of met2 and met3 for signals and of met3
and met4 for clocks. The slow corner is extracted with the maximum rules,
whose capacitance at the same spacing is 18 to 23% higher than the table's
and whose resistance is about 35% higher on met1 to met4, while the global
routes run longer than the routed wire, by 9 to 54% per layer on trial
rc2-1's layout, and most on met3 and met4, where the clock trunks run. The
file therefore scales the derived values by per-layer factors fitted to
extraction of the block's routing:

=====  ===========  ==========
layer  capacitance  resistance
=====  ===========  ==========
met1   0.98         1.53
met2   0.91         1.32
met3   0.83         1.17
met4   0.85         1.32
vias   -            1.03
=====  ===========  ==========

li1 and met5 keep the derived values. The resistance factors are extraction
over the estimate summed per layer over every net of signoff-13's finished
design (runs/layer-rc.rst). The capacitance factors were fitted on trial
rc2-1's layout so that the launching clock's part and the data part of the
arrivals at the 1,000 worst endpoints each read right, and the slack with
them. Clock nets and data nets read different ratios per layer, so no one
factor per layer is right for both on every layout.

The correlation against extraction on this block's routing decides the
values. ``make check-rc`` takes the 1,000 worst setup endpoints of the
extracted routed design (func, ss, maximum rules), before the layout's ECO
stage, and estimates the same endpoints twice with the table: on the global
routes, and from the routed design's own placement, where unrouted nets
take the table's wire values. Both sides then time the same cells and clock
tree. For each estimate it requires:

- 95% of the arrivals within 8% of extraction, and their mean error within
  3%,
- the mean error of the launching clock's part and of the data part of the
  arrivals each within 3%, on each endpoint's own worst path in each
  timing,
- the same two parts within 3% on the extracted worst path of each
  endpoint, timed in the estimate from the same start,
- the mean of the estimated slack less the extracted slack within 1% of the
  core period (0.125 ns).

The estimate's worst path to an endpoint can start at another register
than the extracted one. The clock estimate scatters from register to
register (on signoff-16's layout by 50 ps, against a mean error of +59 ps),
and the estimate's worst path then tends to start where it reads the clock
long, so the launching clock's part of each timing's own worst path reads
longer than the clock estimate is. The third bound compares the parts of
one path (runs/layer-rc-3.rst).

Release 1.2's table, every capacitance at 90% of the derived value, met
the arrivals' two bounds on its own layout but read the data paths 1.8% short
and the slack 153 ps high (run rc2-0), so it fails. On release 1.4's layout
the global-route estimate meets every bound but the launching clock's part
of each timing's own worst path (+4.92%; +1.73% path for path), and the
placement estimate fails every bound: the table's wire values read the
arrivals 8.8% short and the slack 0.76 ns high (signoff-17). A placement
table fitted on that layout reads right there (mean -0.33%, slack error
+2.5 ps), and with it release 1.4's placement and tree stages have margins
of +0.772 and +0.693 ns against 1.25 and 0.75 ns. Layouts that used it
met those two margins but lost the global-route margin or the sign-off
slew limits (runs/layer-rc-3.rst, trials rc3-1 to rc3-4), so the flow keeps
the table's wire values, and the margins after placement and after the
tree are measured with an estimate that reads the slack high. The figures
of the release's own check are in its run record and in the README.

Stage margins
=============

Each layout stage repairs setup to a margin that covers what its estimate
does not yet know, and the margin shrinks as the layout firms up:

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - after
     - margin
     - core_clk (ns)
     - fabric_clk (ns)
     - test modes (ns)
   * - placement
     - 10%
     - 1.25
     - 2.00
     - 5.00
   * - clock tree
     - 6%
     - 0.75
     - 1.20
     - 3.00
   * - global route
     - 3%
     - 0.375
     - 0.60
     - 1.50
   * - extraction
     - 0
     - 0
     - 0
     - 0

After global routing every net has its route, so only the estimate's error
against extraction is left, and the margin equals the mean error that the
correlation allows (3%). After the clock tree the routes are still guesses
from placement, which adds about as much again. At placement the clock is
still ideal, so the tree's skew and the move from ideal to propagated clocks
come on top, and 10% also covers the 8% bound that 95% of endpoints must meet.

Repair takes one margin for all clocks, so each stage passes the core clock's
figure to ``repair_timing -setup_margin`` through ``SETUP_SLACK_MARGIN``,
because the core clock binds. ``flow/tech/block.mk`` holds the percentages
and derives that figure for each stage from ``STAGE_MARGIN_PERIOD_NS``, which
this block sets to 12.5 ns. ``make check-margins`` then holds the worst setup
slack of each clock in func at ss to its own figure, with
``flow/tech/check_stage_margins.py``. The test modes are not repaired for
setup, since their 50 ns period is four times the functional one. Once the
design is extracted the margin is zero and sign-off judges the slack. The
margins after placement and after the tree are read with the placement
estimate, which fails the RC check: with a placement table that reads right
on release 1.4's layout they are +0.772 and +0.693 ns, under their figures
(section Layer RC).

Gain at the clock tree
----------------------

In signoff-5 the design missed the placement and global route margins, and
it gained about 0.9 ns between placement and the tree although the tree only
costs slack:

==============  ===========  ===========
stage           signoff-5    margin
==============  ===========  ===========
placement       -0.068 ns    1.25 ns
clock tree      +0.848 ns    0.75 ns
global route    +0.228 ns    0.375 ns
==============  ===========  ===========

The gain is in the netlist. Timed with ideal clocks on both databases, the
arrival at ``u_engine/u_func/x_q[19]`` falls from 11.695 ns to 10.526 ns,
and 29 of the 39 gates of its placed path no longer exist after the tree
stage, whose repair rebuilt 3,644 cones of logic against 379 and 179 in the
two repairs after placement. Propagated clocks then take 0.07 to 0.40 ns
back.

The repairs after placement stopped short because of ends that no repair
can meet. In the flow's constraints ``scan_en`` is free and timed as a core
input 5.0 ns after the core edge. It reaches the scan enables of the
AHB-Lite slave's registers, which capture on fabric_clk 2.5 ns after a core
edge, so these ends miss by the input delay alone (-6.56 ns at
``u_ahb_slave/addr_q[11]``). The placement repair works from the worst end,
and after three rounds it took its further rounds back as not worth their
area, leaving 362 ends under zero slack. The tree stage's repair went past
the same ends to the near misses.

Two changes were made. The repair after placement takes the layout tool's
option to work on the ends within its reach, which
``flow/place_repair.tcl`` reads through ``PLACE_REPAIR_OPTIONS`` from a file
kept with the tools. It is set for that repair alone, because on every
repair of the flow it left -4.890 ns after global route (margins-4), and at
global route alone it changed nothing (margins-5). It aims at the margin
itself, because aimed 0.25 ns past it the repair stopped at -0.256 ns after
placement (on the sources of margins-7). The flow constraints also take
setup repair off the paths from ``scan_en`` into fabric_clk registers (see
Constraints). No recorded run has measured that change yet.

Together with the release of stray repeaters from the macro fences
(Floorplan, section Channels and fences), the option gave the following on
the sources of f79b012:

==============  ==========  ==========================  ==============================
stage           margin      margins-10, without either  margins-11, option and release
==============  ==========  ==========================  ==============================
placement       1.25 ns     -0.379 ns                   +1.087 ns
clock tree      0.75 ns     +0.472 ns                   +0.819 ns
global route    0.375 ns    -1.882 ns                   +0.045 ns
==============  ==========  ==========================  ==============================

margins-11 was taken to the finished layout. The router ended with no
violations, and the flow's extracted timing gives +0.266 ns of setup at ss
and +0.105 ns of hold at ff.

The placement and global route margins are still missed. At placement the
repair stops at +1.087 ns in the lane multipliers (margins-7 and
margins-11). After global route the function unit is worst. In margins-3 it
lost 0.94 ns between the tree and global route, and the loss is in its
clock, whose launch at ``cordic_step[6]`` arrives 0.98 ns later on the
global routes because the trunk nets above it carry far more wire. Sign-off
was not run on any of these layouts. They were run with 4 threads, and the
flow's results move by about 0.3 ns with the thread count.

Constraints
===========

Each mode has its own file in ``constraints/``, and the three share the parts
that do not depend on the mode:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - file
     - contents
   * - ``ekf_tracker_func.sdc``
     - core_clk 12.5 ns and fabric_clk 20 ns, ``scan_en`` = 0 and
       ``scan_mode`` = 0, the port budgets of the spine and the AHB-Lite
       slave, ``core_rst_n`` as an asynchronous input
   * - ``ekf_tracker_shift.sdc``
     - both clocks 50 ns, ``scan_en`` = 1 and ``scan_mode`` = 1, 10 ns on
       every port
   * - ``ekf_tracker_capture.sdc``
     - both clocks 50 ns, ``scan_en`` = 0 and ``scan_mode`` = 1, 10 ns on
       every port
   * - ``ekf_tracker_flow.sdc``
     - the functional file with the test inputs free, ``core_rst_n`` timed
       as a core input and no setup repair from ``scan_en`` into fabric_clk
       registers, for the layout flow
   * - ``ekf_tracker_clocks.sdc``
     - clocks, 3% setup and 50 ps hold uncertainty, propagated clocks once
       the tree is built
   * - ``ekf_tracker_environment.sdc``
     - ``buf_4`` on every input, 20 fF on every output, 5% derates on cells
       and nets, 10% on the SRAMs, the design-wide 0.75 ns transition limit
   * - ``ekf_tracker_crossings.sdc``
     - the bounds on paths between the clocks

Port delays count from the mean clock arrival at the registers once the clock
tree is built, through the sign-off helper ``at_mean_arrival``, so the layout
flow sources its constraints again after clock tree synthesis with
``::clock_tree_built`` set. In the test modes chains 0 to 6 run on core_clk
and chain 7 on fabric_clk, and the scan ports are timed against the clock of
their chain.

No path between core_clk and fabric_clk is timed as a synchronous path.
Each crossing is bounded by ``set_max_delay -ignore_clock_latency`` at one
core period (12.5 ns) with its hold check removed:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - from
     - to
   * - ``wr_gray`` of each FIFO
     - the read side's three-stage synchronizer
   * - ``rd_gray`` of each FIFO
     - the write side's three-stage synchronizer
   * - ``storage`` of each FIFO
     - read-side registers, qualified by the synchronized write pointer
   * - ``u_fabric_alive``
     - ``u_core_ready`` (core reset copy into the fabric domain)
   * - ``fabric_rst_n`` pin
     - ``u_fabric_alive`` (fabric reset copy into the core domain), bounded
       at 22.5 ns from the fabric edge since the pin's own 10 ns budget counts
       in

The layout flow uses ``ekf_tracker_flow.sdc``, which leaves ``scan_en`` and
``scan_mode`` free so that scan shift paths get hold repair and the reset
bypass of the test modes gets removal repair. Sign-off then holds those inputs
by case analysis in each mode.

Freed this way, ``scan_en`` is a core input that also reaches the scan
enables of the fabric_clk registers, which would capture it 2.5 ns after a
core edge. That path exists only in shift mode, where sign-off times it with
both clocks at 50 ns. The flow file therefore sets a false path for setup
from ``scan_en`` to fabric_clk, because no repair can meet the path and a
repair that starts from the worst end stalls behind it (Stage margins).
Hold on the path is still repaired.
