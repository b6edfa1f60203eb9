=================
Integration notes
=================

``ekf_tracker`` is a hardened block of the plasma magnetics controller. It
takes probe frames from the digitizer hub, sends mode estimates to the
feedback controller and is configured over AHB-Lite, all through the chip's
data spine along its south edge. The block is 2810 um by 1405 um, contains
nine SRAM macros and one supply domain, and is delivered with
``ENGINE_MULTIPLIERS`` at its default of 4. Its ports, registers and
behaviour are specified in Tracker ports and registers, and its design in
Tracker specification.

Release 1.5 is release 1.4's layout with one ECO: a SLAVE_STATUS read right
behind the write that clears ABORTED now returns ABORTED 0. The ECO moves
one input pin inside the AHB slave and routes two nets again; no cell is
added, moved, resized or removed. The figures below are those of release
1.5, the whole sign-off run signoff-18 (commit 7049027), and of the
hand-off views that the same run's own checks wrote from its layout, unless
another run is named. Release 1.4 (signoff-16, commit 52f317d), release 1.3
(signoff-15, commit d6ce03b), release 1.2 (signoff-13, commit 0d92a0b),
release 1.1 (signoff-8, commit a4735b6) and release 1.0 (signoff-6, commit
d34f343) were handed over before, and their sign-off figures are in the run
records of those runs. What changed for the chip since release 1.1 is in
the sections Changes from release 1.4, 1.3, 1.2 and 1.1.

Hand-off views
==============

``make views`` writes every view from the finished layout into
``build/views/``. Each corner's timing view and parasitics come from a session
in which only that corner is loaded, and the timing views are written from a
copy of the constraints without ``set_driving_cell``, so that no outside
driver is counted into the block's arcs.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - view
     - file
     - content
   * - layout
     - ``ekf_tracker.gds``
     - the block with metal fill, the SRAM macros merged and pin shapes
       drawn
   * - abstract
     - ``ekf_tracker.lef``
     - outline, signal pins with antenna figures, the met5 straps as supply
       pins, obstructions
   * - timing
     - ``ekf_tracker_ss_100C_1v60.lib``, ``ekf_tracker_tt_025C_1v80.lib``,
       ``ekf_tracker_ff_n40C_1v95.lib``
     - one cell per sign-off corner, functional mode
   * - netlist
     - ``ekf_tracker.v``
     - the final netlist with scan chains, macros as instances
   * - parasitics
     - ``ekf_tracker_<corner>.spef``
     - extracted with the corner's rules (maximum, nominal, minimum)
   * - constraints
     - ``ekf_tracker_func.sdc``, ``ekf_tracker_shift.sdc``,
       ``ekf_tracker_capture.sdc``
     - each mode's constraints as read on the final netlist

``make check-views`` holds the views to the layout they came from. The
abstract must have the DEF's size, the same signal pins with the same shapes,
layers and directions, one supply pin shape for every full-width met5 strap,
obstructions over the whole block on met1 to met4, and met5 tiled by the
strap pins and the obstruction bands between them. Each corner's timing view
must give every input's setup and hold and every output's latest and earliest
clock-to-output within 2% of flat timing of the routed design at that corner,
read with the same constraints. Nine doctored copies of the views, among them
the slow view handed off as the fast one, must fail the check.

.. list-table:: Largest deviation of the views from flat timing (signoff-18)
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - corner
     - setup
     - hold
     - latest output
     - earliest output
   * - ss_100C_1v60
     - 0.015%
     - 0.001%
     - 0.181%
     - 0.097%
   * - tt_025C_1v80
     - 0.032%
     - 0.024%
     - 0.095%
     - 0.140%
   * - ff_n40C_1v95
     - 3.448%, fails
     - 0.001%
     - 0.156%
     - 0.090%

Each corner compares 197 setup and 197 hold arcs (one for each input and
transition) and 218 output arcs, and every doctored copy was caught. The
views of signoff-18 fail the check on one arc, as those of signoff-16 did.
The fast view gives the setup
of ``ahb_hwdata[25]`` (rising, to ``fabric_clk``) as 0.0003 ns, and flat
timing gives 0.0003 ns as well, but the two differ by 0.01 ps, which is
3.45% of so small a constraint and over the 2% rule. Every other arc of the
three corners lies within 0.181% of flat timing.

Pins
====

Every signal pin is on the south edge on met4, 0.3 um wide and 2 um long, in
the spine's order from west to east, buses with their least significant bit
to the west. The pins run from x = 738.3 um to x = 2072.3 um at an average
pitch of 6.26 um (6.44 and 5.52 um, on the met4 tracks). The table gives each
pin's centre and its antenna figures from the abstract of signoff-18, which
is equal to release 1.4's line for line.
``make pin-table RUN=<run>`` (``scripts/pin_table.py``) writes it
again after ``make views``.

.. include:: integration_pins.rst

In the antenna columns, gate is the gate area that the block's own wiring
hangs on an input, diode the diffusion area of a diode or driver on the pin,
metal the block's own metal area on the pin's net and ratio the largest
cumulative area ratio inside the block. The chip's antenna repair must read
these values from the abstract, and its final antenna check runs on the
merged GDS. In signoff-18 six inputs carry a diode inside the block
(``probe_data[9]``, ``probe_data[26]``, ``probe_data[28]`` to
``probe_data[30]`` and ``ahb_hwdata[29]``; four did in releases 1.2 and
1.3), the largest ratio is 241.6 on ``probe_data[29]``, which carries a
diode, no input without a diode exceeds 82.3 (``probe_data[14]``), and
``ahb_htrans[0]``, which the slave does not read, has no gate at all.

Clocks and resets
=================

Both clocks enter at the south edge and drive their own trees inside the
block. The timing views carry each tree's insertion delay from the pin to the
registers as its ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs.

.. list-table:: Clock insertion delay at the pins, rising edge at zero slew, ns (signoff-18)
   :header-rows: 1
   :widths: 22 26 26 26

   * - clock
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``core_clk``
     - 3.329 to 4.414
     - 1.826 to 2.381
     - 1.201 to 1.552
   * - ``fabric_clk``
     - 0.817 to 0.830
     - 0.465 to 0.474
     - 0.317 to 0.324

Each clock pin drives one ``clkbuf_16``, the root of its tree. In
signoff-18, as in signoff-16, the root of ``core_clk`` lies beside its pin,
which carries
13 fF at ss. The root of ``fabric_clk`` lies about 280 um east of its pin,
so that pin carries 58 fF at ss.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - input
     - frequency
     - requirement
   * - ``core_clk``
     - 80 MHz
     - 400 times the probe frame rate
   * - ``fabric_clk``
     - 50 MHz
     - asynchronous to ``core_clk``, no phase relation
   * - ``core_rst_n``
     -
     - active low, asserted and released asynchronously, at least 200 ns
       long
   * - ``fabric_rst_n``
     -
     - active low, released synchronously to ``fabric_clk`` as AHB requires
       of HRESETn, at least 200 ns long

A reset of 200 ns is 16 ``core_clk`` and 10 ``fabric_clk`` cycles, and both
clocks must run throughout it. The two resets may be applied in any order
and may overlap. A fabric reset alone leaves the datapath running, so the
chip can reset its fabric without losing the filter state. After a core
reset the host must write CTRL.ENABLE before frames are taken, and it should
read SLAVE_STATUS.CORE_READY before the first access to the core side.

Port budgets
============

Every budget counts from the mean clock arrival at the block's port
registers, so the block's own insertion delay is inside the budget. The block
keeps the period less the outside delay and the setup uncertainty (3% of the
period).

.. list-table::
   :header-rows: 1
   :widths: 24 16 15 15 15 15

   * - ports
     - clock
     - input delay
     - output delay
     - left inside, inputs
     - left inside, outputs
   * - ``probe_*``, ``est_*``, ``scan_*`` of chains 0 to 6
     - ``core_clk``
     - 5.0 ns
     - 5.6 ns
     - 7.1 ns
     - 6.5 ns
   * - ``ahb_*``, ``fabric_rst_n``
     - ``fabric_clk``
     - 10.0 ns
     - 10.0 ns
     - 9.4 ns
     - 9.4 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``fabric_clk``
     - 5.0 ns
     - 5.6 ns
     - 14.4 ns
     - 13.8 ns
   * - every port in shift and capture
     - 50 ns test clocks
     - 10.0 ns
     - 10.0 ns
     - 38.5 ns
     - 38.5 ns

The minimum input and output delays are 0 ns and the hold uncertainty is
50 ps. The budgets assume ``sky130_fd_sc_hd__buf_4`` (the spine's repeater)
driving every input and 20 fF (a 200 um stub and one receiver) on every
output. The spine must meet them at the slow corner (ss, 1.60 V, 100 C) and
hold at the slow and fast corners.

The estimate and probe interfaces must also keep to the frame timing of the
specification. The source offers one frame every 400 ``core_clk`` cycles,
and the receiver keeps ``est_ready`` high, since the latency limit of 800
cycles holds only then. A receiver that stalls loses whole frames, which
ERRORS counts.

Timing with the views
=====================

In functional mode the chip times the block as one cell, with the timing view
of each corner in that corner's analysis and the clocks defined at the chip's
own sources. Every arc of a view counts from the clock edge at the block's
pin and contains the block's insertion delay. The chip's tree should
therefore reach ``core_clk`` and ``fabric_clk`` early by the insertion delay
above, so that the spine's registers are clocked with the block's port
registers as the budgets assume. The pins' setup and hold then replace the
budgets.

.. list-table:: Port arcs at zero slew and 20 fF, ns (signoff-16, release 1.4)
   :header-rows: 1
   :widths: 28 24 16 16 16

   * - arc
     - ports
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - setup, worst
     - ``probe_*``, ``est_ready``
     - 1.971
     - 0.881
     - 0.436
   * - hold, worst
     - ``probe_*``, ``est_ready``
     - 2.556
     - 1.427
     - 0.974
   * - setup, worst
     - ``ahb_*``
     - 3.713
     - 1.871
     - 1.118
   * - hold, worst
     - ``ahb_*``
     - 0.198
     - 0.162
     - 0.131
   * - clock to output, latest
     - ``est_*``
     - 4.979
     - 2.695
     - 1.770
   * - clock to output, latest
     - ``probe_ready``
     - 8.369
     - 4.331
     - 2.723
   * - clock to output, earliest
     - ``probe_ready``
     - 6.042
     - 3.200
     - 2.059
   * - clock to output, latest
     - ``ahb_*``
     - 2.294
     - 1.230
     - 0.801

The table was read from release 1.4's views. Release 1.5's views (signoff-18)
differ from them in one pin's arcs: the setup of ``ahb_hwdata[1]`` to
``fabric_clk`` grows, because that input now also reaches bit 1 of the
read data through two more gates. At the tables' smallest transitions it
is 1.516 ns (rising) and 0.922 ns (falling) at ss against 0.957 and
0.555 ns, 0.708 and 0.416 ns at tt against 0.413 and 0.195 ns, and 0.343
and 0.227 ns at ff against 0.218 and 0.093 ns, below the AHB inputs' worst
setup in the table; its falling hold at ss is 43 ps lower. No other table
of the three views moves by more than 1.22 ps (the latest clock-to-output
of ``ahb_hrdata[1]`` at ss), and the clock insertion delays are equal.

The 20 fF is the load outside the block, and the timer adds each output
pin's own capacitance to it. The large hold figures on the core-clock inputs
are the insertion delay of ``core_clk``, which the chip's tree takes back as
described above. In signoff-18, as in signoff-16, no input loads the spine
with more than
63 fF at ss (``scan_in[0]``, then ``fabric_clk`` with 58 fF).
``scan_mode`` (20 fF) and ``scan_en`` (22 fF) each drive a buffer beside the
pin. The smallest transition limit of the views is 0.725 ns
(``scan_in[0]`` at ss), and every input must be driven within it. The
outputs drive at least 81 fF at ss (55 outputs, among them ``est_valid``
and ``ahb_hresp``).

The views' clock-to-output arcs carry no derate, and the chip's timer applies
its 5% early and late cell derates to them as to any cell. Their setup and
hold arcs already contain the block's own 5% derates, so the chip must not
derate check arcs again.
With the 5% derate applied, the slow view's outputs lie within 0.19% of flat
timing with the block's derates (signoff-6), against 4.8% to 5.3% without it.

The model leaves out the block's delay bounds on its two asynchronous
inputs. The views therefore time ``core_rst_n`` (setup -0.987 ns at ss) and
``fabric_rst_n`` into ``core_clk`` (setup -0.563 ns, hold 1.394 ns at ss) as
one-cycle paths. The chip's constraints should bound them as the block does,
``core_rst_n`` to one core period and ``fabric_rst_n`` to 22.5 ns from the
fabric edge, each without a hold check.

The views cover the functional mode only. Shift and capture are timed flat,
with ``ekf_tracker.v``, the corner's SPEF read under the block's instance
path, and the mode's SDC from the views. At 50 ns these modes leave the
block 38.5 ns on every port.

Supplies and power grid
=======================

The block has one power net, VPWR (1.80 V nominal, timed down to 1.60 V),
and one ground, VGND. Inside, met1 carries the cell rails, met4 upright
straps over the logic, and met5 horizontal straps over the whole core,
macros included. In signoff-18 there are 50 VPWR and 51 VGND straps on met5,
1.6 um wide, 27.2 um apart on each net and alternating, and each runs over
the full width of the block. The abstract gives every strap as a supply pin over its whole
length. The chip's met5 grid must continue every strap at both the west and
the east edge, because the drop analysis feeds each strap at both ends. The
block draws no supply from any other side.

.. list-table:: Supply figures (estimates)
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - value
     - run
   * - static IR drop of the block, worst rail (VGND), from its edge pins
     - 0.36% (6.5 mV)
     - signoff-18
   * - left for the chip's grid up to the block's edges, of 3%
     - 2.64%
     - signoff-18
   * - power, workload bench, typical corner
     - 130.3 mW
     - signoff-18

The block's static drop is its share of the 3% rail budget, so the chip's
grid must hold its own drop at the block's edges to the remainder. Both
figures are estimates, because the SRAMs are taken at 9 mW (512x32) and 6 mW
(256x32) from their typical model.

Routing over the block
======================

The chip may route nothing over the block. The abstract blocks met1 to met4
over the whole block. On met5 the straps are the block's supply pins, and the
bands between them hold metal fill and are blocked, so the only met5 wires
that meet the block are the chip's grid continuing the straps at the edges.

Test
====

The block is fully scanned in 8 chains, chain i running from ``scan_in[i]``
to ``scan_out[i]``. Chains 0 to 6 are clocked by ``core_clk`` and chain 7 by
``fabric_clk``, so no chain needs a lockup latch.

=========  ===========  =============  ==================================
mode       ``scan_en``  ``scan_mode``  use
=========  ===========  =============  ==================================
func       0            0              normal operation
shift      1            1              load and unload the chains
capture    timed        1              one capture pulse on each clock
=========  ===========  =============  ==================================

In capture ``scan_en`` is low for the capture pulses, but the constraints
do not hold it there. They time it as an input of the core clock with the
test modes' delays (section Port budgets), setup and hold, into the scan
enable of every scan register and the test enable of every clock gate in
both clock domains, so that its changes between shift and capture are
checked. The capture SDC of the views does the same, and the chip's test
constraints must time ``scan_en`` into the block likewise rather than hold
it at 0. With that SDC, on the placed design of signoff-18 (release 1.4's
placement), all 8,939 test enables are timed, with at least 35.24 ns of
setup slack and 0.63 ns of hold slack at the slow and fast corners.

``scan_mode`` bypasses both reset synchronizers and holds every SRAM chip
select inactive, so the macros keep their contents and are not tested by
scan. ``scan_en`` opens every clock gate. The macros carry no built-in
self-test. Memory test goes through the AHB-Lite slave, which reads and
writes every word of every memory while the tracker is disabled and idle,
except the ring, which the host can only read.

Figures on typical SRAM models
==============================

The SRAM macros have a typical model only, which the block times at every
corner with a 10% derate. Every SRAM input and output is registered inside
its wrapper, so no port arc of the views passes through a macro, and the port
figures above rest on the cell library's corner models alone. The following
do rest on the typical model and are estimates:

- the block's internal setup and hold slack (+0.282 ns and +0.119 ns in
  signoff-18) and the ``minimum_period`` of each clock in the views,
- the power and the static IR drop above,
- the SRAM read path budget of the specification.

Reuse set-up
============

The technology set-up, the wire estimates and the stage margins of this block
are packed for the chip's other sky130 hd blocks. A block takes them by
including ``flow/tech/block.mk`` of this repository in its own makefiles and
in its layout flow's design configuration. No file of the pack needs an edit.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - item
     - content
   * - ``make tech``
     - makes ``build/tech`` of the including block from the installed kit
       (``flow/tech/make_tech.tcl``), with the lists of
       ``flow/tech/cell_lists.tcl``, each entry with its reason
   * - cell lists
     - ``DONT_USE_CELLS``, ``HOLD_REPAIR_CELLS``, ``CTS_BUF_LIST`` and
       ``CTS_ROOT_BUF``
   * - layers
     - signals on met1 to met4, clocks on met3 and met4, supplies on met4 and
       met5
   * - SRAM views
     - run-time copies without the 0.04 ns pin slew limit and with an
       antenna gate area on every input
   * - wire estimates
     - ``LAYER_PARASITICS_FILE``, the per-layer RC table
       ``flow/tech/layer_rc.tcl``
   * - stage margins
     - ``STAGE_MARGIN_PCT_*`` (10%, 6% and 3% after placement, clock tree
       and global route), and ``SETUP_SLACK_MARGIN`` for each
       ``FLOW_STAGE`` in ns
   * - ``STAGE_MARGIN_CHECK``
     - the command that holds each stage's worst setup slack of every clock
       to its margin

The design configuration must set ``STAGE_MARGIN_PERIOD_NS``, the period of
the clock that binds setup repair, before the include, because repair takes
one margin for all clocks. This block sets 12.5. The margin check reads
``STAGE/timing/func_slow.txt`` under the work folder given to it, with one
line ``func slow clock NAME period P setup_wns S`` for each clock, and fails
on any other line or a missing file.

The RC table and the margins were correlated on this block's routing only.
The table scales the values derived from the kit's rules by per-layer
factors fitted on this block's routing (Technology and flow, section Layer
RC), where the bounds of ``make check-rc`` are also given. The check
estimates its 1,000 worst endpoints twice, on the global routes and from
the placement with the table's wire values. Run signoff-18 (commit 7049027)
read the routed design that release 1.5 keeps from release 1.4, before its
ECOs, with the same figures as signoff-17 on release 1.4:

- global-route estimate: arrivals 0.18% long on average, every one within
  8%, the data part 1.54% short and the slack 29.1 ps high, all within
  their bounds; the launching clock's part of each timing's own worst path
  4.92% long, over its 3% bound, and 1.73% long on the extracted worst
  paths, within it,
- placement estimate: the arrivals 8.80% short on average, 17.0% of them
  within 8%, the launching clock part 12.91% and the data part 7.31% short,
  and the slack 0.764 ns high: the table's wire values for unrouted nets
  (the mean of met2 and met3 for signals, of met3 and met4 for clocks) read
  about two thirds of the routed wire.

So the table meets the specification's correlation for global-route
estimates, with one bound of the block's own missed, and does not meet it
for placement estimates
(section Open items). The margins after placement and after the clock tree
are read with that placement estimate: a placement table fitted on this
layout reads them as +0.772 and +0.693 ns instead of +1.309 and +1.428 ns,
under their 1.25 and 0.75 ns (runs/layer-rc-3.rst). Synthesis reads the
table too. A block that takes the pack must repeat the correlation on its
own routing (``make check-rc`` with its bounds) before
trusting the table, and must compare its own slack after placement,
clock tree and global route with its extracted slack before trusting the
margins. The clock-tree cells were chosen for trunks across a 2.8 mm die and
the 150 ps clock slew limit at the typical corner, so a block of another size
must check its clock slew again. The cell lists and the SRAM views depend on
the kit alone.

Changes from release 1.4
========================

The ports, the pin order and positions, the outline, the supply straps,
the registers, throughput, latency and VERSION (0x00E4_0002) are those of
release 1.4. For the chip, release 1.5 changes:

- SLAVE_STATUS: a read in the address phase right behind the write that
  clears ABORTED returns ABORTED 0; release 1.4 returned 1 there and 0 one
  transfer later (Tracker ports and registers, section Core registers). An
  abort in the cycle of the clear still leaves ABORTED set,
- layout: release 1.4's layout with one input pin of the AHB slave's read
  data logic moved to another net; the two nets of that pin were routed
  again in the slave's corner of the die, and the finished DEF differs from
  release 1.4's in those two nets alone (sign-off's frozen check counts
  three nets rerouted). No cell was added, moved, resized or removed, and
  the clock tree and the metal fill are unchanged,
- views: the LEF abstract and every pin capacitance are equal to release
  1.4's, and so are the clock insertion delays. The setup of
  ``ahb_hwdata[1]`` grows by up to 0.56 ns at ss, since the input now also
  reaches bit 1 of the read data, and no other timing table moves by more
  than 1.22 ps (section Timing with the views),
- figures in the block: setup +0.282 ns and hold +0.119 ns in every mode
  and corner, port skew 0.481 ns (core clock, func, ss), clock pin slew
  142.4 ps at tt, workload power 130.3 mW and static drop 0.36% (both
  estimates), all as in release 1.4.

Release 1.5 is not signed off either (section Open items).

Changes from release 1.3
========================

The ports, the pin order and positions, the outline, the supply straps, the
registers, throughput and latency are those of release 1.3. The figures
given for release 1.3 below are those of release 1.2's layout, which
release 1.3 kept (section Changes from release 1.2). For the chip, release
1.4 changes:

- host ring reads: a host read of the ring that waits now holds back one
  write of the probe input's write buffer, so it is answered within the
  wait states of Tracker ports and registers, section Transfers and
  responses, while frames arrive back to back. In release 1.3 such a read
  could wait until the frames stopped. The write buffer can stay full for
  longer while the host reads the ring, and ``probe_ready`` falls while it
  is full, as before (section Probe input of the same document). Frames,
  estimates, counters, ERRORS and VERSION (0x00E4_0002) are unchanged,
- test: capture mode times ``scan_en`` (section Test), and the capture SDC
  of the views no longer holds it at 0 by case analysis,
- layout: the block is laid out anew on the same floorplan. Its pin table
  gives the same 214 pins as release 1.3's, with the same order,
  directions, centres and layer, every pin of the abstract is a 0.3 um by
  2 um met4 shape at that centre, and the outline and the 50 VPWR and 51
  VGND straps are unchanged. The antenna figures of 178 pins differ: six
  inputs carry a diode (four before, none of them the same), and the
  largest ratio is 241.6 on ``probe_data[29]`` against 431.7 on
  ``est_ready``,
- clocks: the insertion delay of ``core_clk`` is 3.329 to 4.414 ns at ss
  against 3.072 to 3.930, and that of ``fabric_clk`` 0.817 to 0.830 ns
  against 1.447 to 1.577, so the chip's tree must reach the core clock's
  pin about 0.3 to 0.5 ns earlier and the fabric clock's about 0.6 to
  0.7 ns later. The fabric clock's pin drives its root buffer 280 um away
  with 58 fF at ss, against 16 fF into a buffer beside the pin,
- port arcs at ss: the core-clock inputs' worst setup fell from 2.271 to
  1.971 ns, the AHB inputs' worst hold from 0.844 to 0.198 ns, the latest
  clock-to-output of ``est_*`` from 5.339 to 4.979 ns and of ``ahb_*`` from
  3.767 to 2.294 ns, and the earliest of ``probe_ready`` rose from 5.467 to
  6.042 ns. Every arc still counts from the pin and contains the insertion
  delay, and sign-off meets the budgets of section Port budgets,
- input loads: ``scan_in[0]`` (63 fF) and ``fabric_clk`` (58 fF) are the
  largest, against 60 fF on ``est_ready`` before, and the smallest
  transition limit is 0.725 ns against 0.746 ns,
- figures in the block: setup +0.282 ns and hold +0.119 ns in every mode and
  corner against +0.249 and +0.046 ns, port skew 0.481 ns (core clock,
  func, ss) against 0.159 ns, clock pin slew 142.4 ps at tt against
  149.5 ps, workload power 130.3 mW against 128.8 mW and static drop 0.36%
  against 0.34% (both estimates),
- reuse pack: the layer RC table scales the derived values by per-layer
  factors (Technology and flow, section Layer RC) in place of one factor
  for every capacitance, and ``make check-rc`` holds the launching clock's
  part and the data part of the arrivals each to 3% and the slack error to
  0.125 ns, besides the former bounds.

Release 1.4 is not signed off either (section Open items).

Changes from release 1.2
========================

The ports, pins, outline, clocks, power, throughput and latency are those
of release 1.2. For the chip, release 1.3 changes:

- registers: DROPPED and FRAMING in ERRORS hold at 0xFFFF instead of
  wrapping, and clear on a core reset only; FRAMES still wraps, and
  VERSION reads 0x00E4_0002 (Tracker ports and registers, section Core
  registers). Firmware that told release 1.2 by VERSION must accept the
  new value,
- layout: 31 cells added on sites that filler cells held, in a window over
  the register block and the host path (x 1514.5 to 1857.7 um, y 423.1 to
  793.0 um); no cell of release 1.2 moved, changed size or went, and no
  clock net was routed again. 89 nets were routed again, on met1 to met4,
  and metal fill was drawn again over the die,
- views: the LEF abstract is equal to release 1.2's line for line, and
  every pin capacitance is unchanged. 27, 33 and 22 of the 843 timing
  tables at ss, tt and ff differ from release 1.2's by more than 2%, each
  a setup or hold constraint near zero of ``ahb_hwdata`` or ``scan_in``
  on the fabric clock, by 1.3 ps at most, because wires in the window run
  beside clock wires; no table moves by more than 9.8 ps. The views of release 1.3 were
  those to time the chip with for that release; they passed their own check against flat timing (21 of 21,
  worst 0.175%),
- timing in the block: setup +0.249 ns and hold +0.046 ns in every mode and
  corner, port skew 0.159 ns (core clock, func, ss), clock pin slew 149.5 ps
  at tt, workload power 128.84 mW (estimate), as in release 1.2.

Release 1.3 is not signed off either: signoff-15 ended in SIGNOFF OPEN on
the die area goal alone at both levels, its release bars
(``signoff run signoff/ekf_tracker_eco1.toml --release``) ended in SIGNOFF
FAIL on the die area goal alone (29 passed), and the views' comparison
with release 1.2 is open (section Open items).

Changes from release 1.1
========================

The ports, pins, outline, registers and behaviour are those of release 1.1.
For the chip, release 1.2 changes:

- power: 128.8 mW on the workload at tt against 159.9 mW, from the clock
  gating of the SRAM macros and of the registers that hold most cycles
  (Tracker specification, section Clock gating after the freeze); the
  static drop is 0.34% against 0.44%,
- clock insertion delay: ``core_clk`` 3.072 to 3.930 ns at ss against
  3.024 to 3.957, and ``fabric_clk`` 1.447 to 1.577 ns against 1.703 to
  1.727, so the chip's tree must reach the fabric clock's pin later and the
  core clock's about as before,
- port arcs: the core-clock inputs' worst setup rose from 1.700 to 2.271 ns
  at ss and their hold from 2.406 to 2.568 ns, the AHB inputs' worst setup
  fell from 4.374 to 3.707 ns and their hold from 0.984 to 0.844 ns, and the
  latest clock-to-output of ``probe_ready`` rose from 7.751 to 8.392 ns;
  every arc still counts from the pin and contains the insertion delay, and
  the budgets of section Port budgets hold,
- input loads: each clock pin and ``scan_mode`` drive a buffer beside the
  pin; four inputs carry a diode inside the block (seven in release 1.1),
  and the largest antenna ratio is 431.7 on ``est_ready``, which carries
  one, against 164,
- scan: every new clock gate is a scan gate whose test enable is
  ``scan_en``, so shift and capture work as before, on the same 8 chains.

Open items
==========

Release 1.5 is not signed off. Its run, signoff-18, ended in SIGNOFF OPEN
with one item open, the die area goal, as signoff-16 did for release 1.4:
every other check passes (28 passed), among them sign-off's frozen check
of the ECO (no cell added, moved, resized or removed; ports, pins, outline,
placement and clock tree unchanged) and its rtl check of the final netlist
against the mended RTL. The block's own checks give the same results as on
release 1.4: ``check-rc`` and ``check-views`` fail as in the table below,
and the others pass, ``check-eco`` among them. The release bars ran on
signoff-18's layout and ended in SIGNOFF FAIL: 29 passed; failed: goals,
the die area goal alone. Release 1.5 is
therefore handed over as not signed off.

Release 1.4 is not signed off. Its run, signoff-16, ended in SIGNOFF OPEN
with one item open, the die area goal: the block covers 3,948,050 um2
against a goal of at most 3,610,000 um2. Its height is set by three stacked
macros with the channels that carry their data nets (Tracker
specification, section Outline), and three arrangements at 2686 um by
1343 um, one of them with five turned macros, did not route. Every other
check of the sign-off passes (27 passed), among them setup and hold in
every mode and corner, the clock checks (port skew 0.481 ns against 0.5 ns,
clock pin slew 142.4 ps against 150 ps at tt), the electrical limits at
every corner, placement legality, DRC, LVS, antenna and the power goal
(130.3 mW against 140 mW).

Two of the block's own checks fail on that layout, in signoff-16, in
signoff-17 with the current RC check and in signoff-18 on release 1.5, so
``make signoff`` failed:

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - check
     - release 1.4's layout
     - bound
   * - ``check-rc``
     - global-route estimate: launching clock's part +4.92% on each
       timing's own worst path, fails (+1.73% path for path); placement
       estimate: mean -8.80%, 17.0% within 8%, slack +0.764 ns, fails
       (signoff-17; section Reuse set-up)
     - 95% within 8%, means and parts 3%, slack 0.125 ns
   * - ``check-views``
     - setup of ``ahb_hwdata[25]`` at ff 3.45% (0.01 ps) from flat timing,
       fails; every other arc within 0.181% (section Hand-off views)
     - 2%

The other own checks pass: the floorplan (20 of 20), placement, the stage
margins (+1.309, +1.428 and +0.496 ns on ``core_clk`` after placement, the
tree and global route; the first two read with the placement estimate that
``check-rc`` fails, and +0.772 and +0.693 ns with a placement table that
reads right), the scan chains, the four-state check and the test
enable check. The project's proof of the synthesized and placed netlists
against the RTL passed in a CI run (``make test``) on 52f317d, whose
netlists are those of signoff-16. The release bars (``signoff run
signoff/ekf_tracker.toml --release``, in which nothing may be open) ran on
signoff-16's layout and ended in SIGNOFF FAIL: 28 passed; failed: goals,
the die area goal alone. Release 1.4 is therefore handed over as not
signed off.

Release 1.3 is not signed off. Its run, signoff-15, ended in SIGNOFF OPEN
at the ECO's level on the same die area goal, the project's comparison of
its views with release 1.2's fails on the tables named in section Changes
from release 1.2, and its release bars ended in SIGNOFF FAIL on the die
area goal alone (29 passed).

Release 1.2 is not signed off. Its run, signoff-13, ended in SIGNOFF OPEN
on the die area goal alone (port skew 0.159 ns, clock pin slew 149.5 ps at
tt, power 128.8 mW), the block's own checks passed, and its release
bars (``signoff run signoff/ekf_tracker.toml --release``, in which nothing
may be open) ended in SIGNOFF FAIL on the same goal (28 passed). The
project's proof of its netlists against the RTL passed in CI on 0d92a0b.

The block's RTL differs from release 1.0's in the frame counts of
``cfg_regs``, which keep their function, from release 1.1's in the clock
gating of the power recovery (Tracker specification, section RTL freeze),
from release 1.2's in ERRORS, VERSION and the host ring read, and from
release 1.4's in the SLAVE_STATUS read data (sections Changes from release
1.2, 1.3 and 1.4). The ports are unchanged.
