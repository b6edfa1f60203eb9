=================
Integration notes
=================

``ekf_tracker`` is a hardened block of the plasma magnetics controller. It
takes probe frames from the digitizer hub, sends mode estimates to the
feedback controller and is configured over AHB-Lite, all through the chip's
data spine along its south edge. It contains nine SRAM macros and one supply
domain. The block is delivered with ``ENGINE_MULTIPLIERS`` at its default of
4. The ports, registers and behaviour are specified in Tracker ports and
registers, and the design in Tracker specification.

Ports and timing budgets
========================

Every budget counts from the mean clock arrival at the block's port
registers, so the block's own clock insertion delay is inside the budget.
What the block has left inside is the period less the outside delay and the
setup uncertainty (3% of the period).

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 14 18 18

   * - ports
     - clock
     - input delay
     - output delay
     - left inside, inputs
     - left inside, outputs
   * - ``probe_*``, ``est_*``
     - ``core_clk``
     - 5.0 ns
     - 5.6 ns
     - 7.1 ns
     - 6.5 ns
   * - ``ahb_*``
     - ``fabric_clk``
     - 10.0 ns
     - 10.0 ns
     - 9.4 ns
     - 9.4 ns
   * - every port in shift and capture
     - 50 ns test clocks
     - 10.0 ns
     - 10.0 ns
     - 38.5 ns
     - 38.5 ns

Hold budgets are zero: the minimum input and output delays are 0 ns. Every
input is assumed driven by ``sky130_fd_sc_hd__buf_4`` (the spine's repeater)
and every output to drive 20 fF (a 200 um spine stub and one receiver). The
hold uncertainty is 50 ps. The spine must meet these budgets at the slow
corner (ss, 1.60 V, 100 C) and hold at the slow and fast corners.

The estimate and probe interfaces must also keep to the frame timing of the
specification. The source offers one frame every 400 ``core_clk`` cycles
(200 kHz), and the receiver keeps ``est_ready`` high, since the latency limit
of 800 cycles holds only then. A receiver that stalls loses whole frames,
which ERRORS counts.

Clocks and resets
=================

=================  ==========  ================================================
input              frequency   requirement
=================  ==========  ================================================
``core_clk``       80 MHz      400 times the probe frame rate
``fabric_clk``     50 MHz      asynchronous to ``core_clk``, no phase relation
``core_rst_n``                 may be asserted and released asynchronously
``fabric_rst_n``               released synchronously to ``fabric_clk``, as AHB
                               requires of HRESETn
=================  ==========  ================================================

Both clocks must run whenever either reset is asserted, and each reset must be
held for the minimum given under Resets in Tracker ports and registers. The
two resets may be applied in any order and may overlap. A fabric reset alone
leaves the datapath running, so the chip can reset its fabric without losing
the filter state. After a core reset the host must write CTRL.ENABLE before
frames are taken, and it should read SLAVE_STATUS.CORE_READY before the first
access to the core side.

In shift and capture both clocks are driven at 20 MHz by the tester, and the
resets come straight from their pins.

Supplies and power grid
=======================

The block has one power net, VPWR (1.80 V nominal, timed down to 1.60 V), and
one ground, VGND. Inside, met1 carries the cell rails, met4 upright straps
over the logic and met5 horizontal straps over the whole core, macros
included. Each met5 strap runs to the block's west and east edges and ends in
a pin there. The chip's met5 grid must continue these straps and feed every
one of them at both edges. The block draws no supply from any other side.

The block's static IR drop limit is 3% on each rail, counted from those edge
pins at the typical corner, with each 512x32 macro taken at 9 mW and the
256x32 at 6 mW. The chip's drops add to the block's, so the chip's grid up to
the block's edges must fit the chip budget less the block's 3%. The estimated
power and the derivation are in Tracker specification, section IR drop.

Signals in the block use met1 to met4, and met4 is shared with the straps. No
chip wire may cross the block on any layer.

Pins
====

Every signal pin is on the south edge, on met4, in the spine's order from west
to east as listed under Ports in Tracker ports and registers, buses with their
least significant bit to the west. The pins are spread evenly over the central
span of the edge derived in Tracker specification, section Pin pitch, each on
a met4 track. The exact positions are in the LEF. Supply pins are on met5 at
the west and east edges only.

Hand-off views
==============

``make views`` builds every view from a clean checkout and the installed
kit into ``build/views/``.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - view
     - file
     - content
   * - layout
     - ``ekf_tracker.gds``
     - the block with the SRAM macros merged
   * - abstract
     - ``ekf_tracker.lef``
     - outline, pins, and obstructions on met1 to met5
   * - timing, slow corner
     - ``ekf_tracker_slow.lib``
     - ss, 1.60 V, 100 C, from the routed design
   * - timing, fast corner
     - ``ekf_tracker_fast.lib``
     - ff, 1.95 V, -40 C, from the routed design
   * - netlist
     - ``ekf_tracker.v``
     - routed netlist with scan chains, macros as instances
   * - parasitics
     - ``ekf_tracker.spef``
     - extracted from the routed layout
   * - constraints
     - ``ekf_tracker_func.sdc``, ``ekf_tracker_shift.sdc``,
       ``ekf_tracker_capture.sdc``
     - one SDC for each mode

The constraint sources are in ``constraints/``.

Test
====

The block is fully scanned in 8 chains, chain i running from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 6 are clocked by ``core_clk`` and balanced within
5%, and chain 7 by ``fabric_clk``, so no chain needs a lockup latch. The
modes are:

=========  ===========  =============  ==================================
mode       ``scan_en``  ``scan_mode``  use
=========  ===========  =============  ==================================
func       0            0              normal operation
shift      1            1              load and unload the chains
capture    0            1              one capture pulse on each clock
=========  ===========  =============  ==================================

``scan_mode`` bypasses both reset synchronizers and holds every SRAM chip
select inactive, so the macros keep their contents and are not tested by
scan. ``scan_en`` opens every clock gate.

Known limits
============

The SRAM macros have typical timing models only. The block's timing at the
slow and fast corners takes the macros' arcs from the typical model with an
extra 10% derate, so the macro paths in the Liberty views, and the SRAM read
path slack, are estimates. The macros' 0.04 ns slew limit on address and mask
pins is met by no cell at the slow corner, and the SDC replaces it with a
maximum transition on those pins.

The macros carry no built-in self-test and scan does not reach them. Memory
test must go through the AHB-Lite slave, which reads and writes every word of
every memory while the tracker is disabled and idle, except the ring, which
the host can only read.

The LEF has no antenna values on its pins. The chip's antenna check must be
made on the merged GDS.
