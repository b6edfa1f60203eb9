=====================
Tracker specification
=====================

The tracker estimates the amplitude, phase, frequency and growth rate of 12
rotating MHD mode slots from frames of 64 magnetic probe samples, one frame
every 5 us. It is a single flat block, ``ekf_tracker``, on the sky130
high-density cells (``sky130_fd_sc_hd``) with nine SRAM macros, clocked at
80 MHz, with all pins on the south edge facing the chip's data spine. What is
seen at its ports and registers is specified in Tracker ports and registers.
This document gives the design behind it.

Design
======

A frame of 32 probe beats is written into a ring of recent frames. A
projection array then streams the frame against the measurement matrix of
the frame's geometry set and gives an in-phase and a quadrature measurement
for each of the 12 modes. A time-shared engine runs one extended Kalman filter
step per mode: it rotates the state by the mode's frequency, propagates the
4x4 covariance, inverts the 2x2 innovation covariance through a shared
reciprocal and sine-cosine unit, and updates state and covariance. An output
unit turns each updated state into the four estimate fields. The host loads
matrices and noise models over AHB-Lite on the fabric clock, and each frame
carries the geometry set and noise bank that it captured at its first beat
through the whole pipeline.

Units
-----

Every module is in its own file under ``rtl/``. SRAMs, clock gates and
synchronizers are used only through the wrappers.

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - unit
     - module
     - function
   * - probe input
     - ``probe_in``
     - takes 32 beats a frame, checks framing, writes the ring, applies the
       latency guard
   * - projection array
     - ``proj_array``, 4 x ``proj_mac``
     - 6 passes of 64 cycles a frame, 16 x 16 products into 38-bit
       accumulators, rounded to 24 bits
   * - engine
     - ``ekf_engine``, ``ENGINE_MULTIPLIERS`` x ``engine_mul``
     - rotation, covariance propagation, innovation, gain and update per mode
       on 24 x 24 multipliers with one accumulate-and-round a result
   * - shared function unit
     - ``func_unit``
     - reciprocal of the innovation determinant, sine and cosine of the
       rotation angle
   * - output unit
     - ``est_out``
     - vectoring CORDIC for amplitude and phase, scaling of frequency and
       growth rate, one frame buffered, drop rule
   * - AHB-Lite slave
     - ``ahb_slave``
     - fabric domain: protocol, decode, wait states, SLAVE_STATUS
   * - clock crossing
     - 2 x ``cdc_fifo``
     - request and response FIFOs with Gray pointers between the domains
   * - configuration
     - ``cfg_regs``
     - core registers, frames in flight per set and bank, in-use flags
   * - memory access
     - ``mem_host``
     - host accesses to the nine memories in cycles the datapath leaves free
   * - wrappers
     - ``sram_512x32``, ``sram_256x32``, ``clock_gate``, ``sync_2ff``,
       ``reset_sync``
     - kit macros and cells behind project modules

Data flow
---------

``probe_in`` writes beat i of a frame to ring word 32s + i of its slot s. The
ring has one port for the datapath, so the writes wait in a short buffer for
the cycles that the projection's reads and the host's ring reads leave free.
When beat 31 is taken it hands the slot, set and bank to ``proj_array``, which
reads the ring at one word every two cycles (one sample a cycle) and two
matrix words a cycle, one from each bank of three matrix memories. After each
pass it hands the two finished modes to the engine, which queues up to four
measurements. The engine prefetches each mode's state on port 1 of the state
memory, reads the frame's noise bank, and writes the updated state back on
port 0. Each updated state goes to ``est_out``, which converts and offers it
on the estimate port.

The host path runs from ``ahb_slave`` through the request FIFO to ``mem_host``
or ``cfg_regs`` in the core domain, and back through the response FIFO.
``mem_host`` forwards the datapath's request on each memory port in every
cycle and gives the host only the cycles that the datapath leaves free. The
host delays the datapath only at the ring. A waiting host read of the ring
holds back one write of the probe write buffer, which would otherwise take
every cycle that the projection leaves, so ``probe_ready`` can fall while the
buffer is full. The projection and the engine never wait for the host.

Pipeline and frame timing
=========================

At 80 MHz a frame arrives every 400 core cycles. Every stage keeps up with
that rate:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - cycles a frame
     - against 400
   * - probe input, 32 beats
     - 32 or more
     - bounded by the source
   * - projection, 6 passes of 64 samples
     - 384
     - 16 spare
   * - engine, 4 multipliers, interval 30 a mode
     - 360
     - 40 spare
   * - engine, 5 multipliers, interval 24 a mode
     - 288
     - 112 spare
   * - output unit, 12 beats
     - 12
     - follows the engine

One mode needs about 100 engine multiplies, against 120 multiplier slots in an
initiation interval at either size. A mode's dependent chain (about eight
multiply levels and one reciprocal) is longer than its interval, so the
engine overlaps the propagation of mode m+1 with the update of mode m.
Propagation does not depend on the new measurement and can run ahead. The
engine starts a mode's program only on an interval boundary, so the
modulo-scheduled programs of consecutive modes never compete for a
multiplier. The projection finishes modes in pairs every 64 cycles, and the
engine takes each pair as it arrives. The schedule is given in Engine
(``ekf_engine``), section Schedule.

Latency and the latency guard
-----------------------------

The latency is counted from the handshake of a frame's beat 31 to that of its
last estimate beat, with ``est_ready`` high. The limit is 800 cycles. A frame
that does not wait for the projection takes:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - step
     - 4 lanes
     - 5 lanes
   * - hand-over, until beat 31 has left the write buffer
     - up to 17
     - up to 17
   * - projection and MAC pipeline, to the last measurement
     - 392
     - 392
   * - wait for an interval boundary, mode 10's interval and mode 11's
       program, to its estimate
     - up to 147
     - up to 139
   * - output unit
     - 21
     - 21
   * - latency of a frame that does not wait for the projection
     - up to 577
     - up to 569

A frame does not wait for the projection when the projection makes no ring
read after the frame's beat 31. Beat 31 is taken only while the write buffer
has room, so at most 15 beats are ahead of it, and the buffer then writes one
beat a cycle. The frame is therefore taken at most 17 cycles after its beat
31, or 2 cycles after it with the buffer empty. Each host read of the ring in
that time holds back one buffer write and adds a cycle. Frames offered one
every 400 cycles with their beats back to back reach 17 cycles, because each
frame's beats arrive while the projection still reads the previous frame,
twice as fast as the buffer drains.

If the input were throttled only by the ring, a source that had been held
back could fill it, and frames would then wait for up to seven projections.
The guard bounds that wait instead. Beat 31 is taken only when no other
complete frame waits and the projection is idle or has at most G cycles of
the previous frame left. A held frame is complete apart from beat 31, and its
beats leave the write buffer within about 32 cycles, long before the
projection finishes the previous frame. It therefore starts at most G cycles
after its beat 31, and its latency is at most G + 560 (G + 552 with 5 lanes).
Every other frame also starts within G cycles of its beat 31. The limit
therefore needs G of at most 240 with 4 lanes (248 with 5). G is 192, half of
a frame's projection, which gives at most 752 cycles with 4 lanes and 744
with 5.

The value of 256 that was first planned rested on a latency of about 500
cycles with the projection idle. Against the engine's schedule it would allow
up to 816 cycles with 4 lanes and 808 with 5. With probes offered as fast as
they are taken every frame is held for nearly the full G, so those figures
would be reached in sustained operation.

The guard costs no throughput, because a held frame starts the moment the
projection is free. With probes offered as fast as they are taken the
projection runs without a gap, and frames are accepted every 384 cycles.
Frames offered one every 400 cycles are never held. With at most one frame
waiting, the ring never throttles the input.

The filter never waits on ``est_ready``. A receiver that stops taking
estimates loses whole frames under the drop rule, and the frames behind them
keep their latency.

Fixed-point formats
===================

Every value is a two's complement integer with a fixed binary point. The
reference model in ``model/`` defines every operation bit-exactly and is the
contract between the model, the RTL and the testbench. The main widths:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - quantity
     - bits
     - form
   * - probe sample p[k]
     - 16
     - signed
   * - matrix coefficient H[g][r][k]
     - 16
     - signed
   * - projection accumulator
     - 38
     - exact sum of 64 products, starting from 2\ :sup:`13`
   * - measurement z[r]
     - 24
     - accumulator shifted right by 14, which never needs saturation
   * - engine operands and results
     - 24
     - signed
   * - engine product
     - 48
     - exact 24 x 24 product
   * - engine accumulator
     - 53
     - exact sum of up to four products and an optional added term, shifted
       with round half up and saturated to 24 bits
   * - estimate fields
     - 16
     - as listed under Estimate output in Tracker ports and registers

Every engine result comes from exactly one accumulate-and-round. The
multipliers have at most two pipeline stages, and the accumulate, round and
saturate close in one cycle. The formats and shifts of each operation are
given in Engine (``ekf_engine``), and those of the projection and the output
unit in Probe input, projection and output.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 28 30 20

   * - instance
     - macro
     - use
     - ports
   * - ``u_mat0`` to ``u_mat2`` (bank A), ``u_mat3`` to ``u_mat5`` (bank B)
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - measurement matrix, four geometry sets of 128 words
     - port 0
   * - ``u_state_ram``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - state and covariance, 16 words a mode, 192 used
     - port 1 reads, port 0 writes
   * - ``u_noise_ram``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - noise models, three banks of 144 words, 432 used
     - port 0
   * - ``u_ring_ram``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - ring of 8 frames of 32 words
     - port 0

The matrix memories hold exactly four sets: 4 sets x 24 rows x 64 samples x
16 bits fill 6 x 512 words of 32 bits. The projection reads one word of bank A
and one of bank B each cycle, interleaved so that each memory is read at most
one cycle in three. A host write to a matrix memory therefore finds a free
cycle within two. The ring is read one word every two cycles and written one
word a beat, and a host read takes the next cycle that the projection leaves,
ahead of the buffered writes. The state memory's port 1 serves the engine's
prefetch and the host's reads, and port 0 only writes. The unused port 1 of
every other memory is tied inactive.

Each wrapper registers every macro input in a flop and captures every used
read port in a flop, with no logic between the flops and the macro. A read
presented at the wrapper in cycle t gives data in cycle t+3, and a write
presented in cycle t is in the array from cycle t+2. The flops sit in rows
beside each macro (see Floorplan and power). Memories are not reset.

Clocks and resets
=================

==============  ========  ==============================================
clock           period    clocks
==============  ========  ==============================================
``core_clk``    12.5 ns   the datapath, the nine macros, the core halves
                          of both FIFOs, ``cfg_regs`` and ``mem_host``
``fabric_clk``  20 ns     ``ahb_slave`` and the fabric halves of both
                          FIFOs
==============  ========  ==============================================

The two clocks are asynchronous. Only the two FIFOs and the two-flop
synchronizers cross between them. The request FIFO carries the host's
address, direction and write data to the core, and the response FIFO carries
read data and the performed or refused result back. Their Gray pointers cross
through three flop stages.

``core_rst_n`` passes through ``reset_sync``, which asserts the core reset
asynchronously and releases it after two ``core_clk`` flops. ``fabric_rst_n``
is already synchronous to ``fabric_clk`` by the AHB rule for HRESETn, so the
fabric domain uses it directly, and the slave takes a transfer in the first
cycle after it rises.

Each domain receives a copy of the other domain's reset through a two-flop
synchronizer in which both edges are synchronized, and uses it only as a
synchronous clear of its own halves of both FIFOs and, in the core, of the
host stage of ``mem_host``. The fabric's copy of the core reset is also the
slave's CORE_READY. An asynchronous copy would clear a half at an arbitrary
point of its own clock, and the core could then read a half-written request.
The pointer synchronizers have one stage more than the reset copies, so a half
is held clear before the other half's cleared pointer can reach it. A half
that saw that pointer first would take it for a pointer that had moved and
would replay old entries.

Minimum reset length
--------------------

A reset asserts its own domain at once. Its length must also cover the
other domain's copy, which has to pass two synchronizer stages and then act on
one more edge of that domain's clock. Allowing one extra edge for a
synchronizer that resolves late, the longest chain is:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - held while
     - core reset
     - fabric reset
   * - own domain cleared (asynchronous)
     - 0
     - 0
   * - other domain's copy asserted (3 edges of its clock)
     - 60 ns
     - 37.5 ns
   * - copy clears that domain's FIFO halves, and in the core the host stage
       of ``mem_host`` (1 edge)
     - 20 ns
     - 12.5 ns
   * - needed
     - 80 ns
     - 50 ns

Every pipeline inside a domain is cleared asynchronously and adds nothing.
The specified minimum of 200 ns for either reset (10 fabric cycles, 16 core
cycles) covers the longest chain two and a half times over, with both clocks
running. How soon the host can reach the core after a release is given in
Tracker ports and registers, section Resets.

A synchronous clear acts only on a running clock. Flops behind a clock gate
that a reset copy clears must have their gate opened by that copy.

Test
====

The modes func, shift and capture are set by ``scan_en`` and ``scan_mode``
as listed in Tracker ports and registers. In shift and capture every clock
runs at 20 MHz (50 ns).

Every flop is a scan flop, in 8 chains. Chains 0 to 6 hold the
``core_clk`` flops, balanced within 5%, and chain 7 holds the ``fabric_clk``
flops, so no chain crosses a clock and none needs a lockup latch. No chain
ends on the first stage of a synchronizer. The chains are stitched in the
layout, so the RTL leaves ``scan_in`` unused and ties ``scan_out`` low.
``scan_mode`` takes both resets straight from their pins, bypassing the
reset synchronizers so that test controls them, and holds every SRAM chip
select inactive. Clock gating uses the kit's integrated gate with test enable
(``sky130_fd_sc_hd__sdlclkp``) inside ``clock_gate``, with ``scan_en`` on its
test enable, so every gate is open during shift. Setup uncertainty is 3% of
each period and hold uncertainty 50 ps in every mode.

Floorplan and power
===================

The die is exactly 2:1, 2810 um by 1405 um, with the core inset by
10 um. The macro arrangement sets both dimensions, and the starting
utilization of 44% of the core area left by macros and halos then bounds the
cell area. The outline is fixed at RTL freeze. Bank A (``u_mat0`` to
``u_mat2``, flipped FN) is stacked on the west edge and bank B (``u_mat3`` to
``u_mat5``, N) on the east edge, so that the two banks feed the projection
from either side. The noise memory (N) and the state memory (FS, its read
port facing the engine) form a centre column set about 100 um east of the
west stack, and the ring sits at the north edge on the east side near the
projection. Macros are placed in orientations N, FN, S or FS only, so that
their upright met4 rings cross the horizontal met5 straps. Each macro's pin
edges face rows that are fenced for its own input and capture flops. The
engine and output unit lie in the centre west, the projection and probe
input in the centre east, and the slave and configuration at the east end of
the pin row. The derivation of the outline and the placement is in
Floorplan.

The supplies are VPWR and VGND. met1 carries the cell rails, met4 upright
straps over the logic, and met5 horizontal straps over the whole core. The
chip's grid feeds the met5 straps at the block's west and east edges. No
signal uses met5.

Sizes and margins
=================

Pin pitch
---------

The 214 pins lie on met4 in the central 1,340 um of the south edge, 6.26 um
apart, which leaves six met4 tracks (0.92 um pitch) between neighbours. The
window starts 735 um from each corner of the die, beyond the inner edges of
the macro stacks at 10 + 683.1 + 5 = 698.1 um (inset, macro width and halo),
so every pin leads straight into logic rows.

Stage budget
------------

The core clock is timed at the slow corner (ss, 1.60 V, 100 C) with a 5% late
derate on every delay. At placement a stage must also keep the 10% margin:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - ns
   * - period
     - 12.50
   * - setup uncertainty, 3% of the period
     - -0.38
   * - placement margin, 10% of the period
     - -1.25
   * - scan flop setup (``sdfxtp``, ss)
     - -0.45
   * - left for clock-to-output, logic and wire, after the 5% derate
       (10.42 / 1.05)
     - 9.93
   * - scan flop clock-to-output at about 13 fF (ss)
     - -0.71
   * - logic and wire in one stage
     - 9.22

The engine's accumulate, round and saturate, the projection's MAC
and the output unit's CORDIC steps are sized to this budget. The margin
shrinks at the later stages (Technology and flow, section Stage margins).

SRAM read path
--------------

The macros give read data after the falling edge of their clock, and only a
typical model exists. The capture flop beside the macro therefore has half a
cycle, less a 10% derate for the missing slow model. The figures are
estimates, because the macro's delay is taken from the typical model:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - ns
   * - half period less 10%
     - 5.63
   * - setup uncertainty
     - -0.38
   * - data out after the falling edge, typical, at the 27.56 fF load limit
     - -0.53
   * - wire, at most about 100 um
     - -0.05
   * - capture flop setup (ss)
     - -0.45
   * - slack (estimate)
     - 4.22

The load limit of 27.56 fF on each data output allows little more than 100 um
of wire, which is why the capture flops sit in fenced rows at the macro's
pin edge. The macros' 0.04 ns slew limit on address and mask pins is met by no
cell at the slow corner. Each such pin is driven by a strong buffer within
5 um, the SDC sets a maximum transition on those pins, and the sign-off
configuration lists them as macro pins with that reason.

IR drop
-------

The static drop limit is 3% of 1.80 V (54 mV) on each rail at the typical
corner. The macros draw 8 x 9 mW + 6 mW = 78 mW, and the logic is estimated at
40 mW, about 118 mW in all, or 66 mA on each rail. The met5 straps are fed at
both ends and loaded evenly along their length L = 2790 um, so the worst drop
on them is at the centre and equals I R / 8, where R = 0.0285 ohm/sq x L / W
for straps of total width W. Keeping this part within 1% (18 mV) needs W of at
least 0.066 A x 0.0285 x 2790 / (8 x 0.018 V) = 36 um over the core height.
The other 2% is left to the met4 straps, the vias and the met1 rails within
one strap pitch. The strap widths and pitches chosen, and the analysed drop,
are in Floorplan, section Power grid. The block's 3% counts from its west and
east edges, and the chip's grid must keep its own drop up to those edges
within its own share.

Power
-----

The block must draw at most 140 mW on the workload at the typical corner,
with the activity of the gate-level simulation and extracted parasitics.
Of that, 78 mW is fixed, because each 512x32 macro is counted at 9 mW and
the ring at 6 mW on top of its Liberty power. The macros' Liberty power
follows their clock pins, since the model charges the same energy for each
clock edge whether the port is selected or not (13.8 pJ for a 512x32 port,
9.6 pJ for the ring). Each used macro clock is therefore gated to the
cycles in which its registered chip select is low, and registers that hold
most cycles are clocked through gates. Every gate is the kit's scan clock
gate (``sky130_fd_sc_hd__sdlclkp``) with its test enable on ``scan_en``.
The figures rest on the macros' typical-only models and are estimates.

RTL freeze
==========

The RTL was frozen at commit 39694fe. A later RTL change needs a reason
from a report, a review or a failing test; the one change since is below
(Change after the freeze). The outline is fixed with the freeze. The nine macros in their arrangement need a core
of 2789 um by 1376 um, so the die is the smallest 2:1 rectangle that holds
them:

=====================  ==============  ==============  =============
outline                width (um)      height (um)     area (mm2)
=====================  ==============  ==============  =============
die                    2810.00         1405.00         3.948
core (rows)            2789.44         1381.76         3.854
left by macros, halos                                  1.302
=====================  ==============  ==============  =============

At this commit synthesis gives 38,653 cells, 0.429 mm2 without scan, so
the starting utilization is 33.0% of the area that macros and halos leave.
The 44% target would need a core of about 3.53 mm2, which is too small for
the macros (Floorplan, section Outline), so the start stays below the target.

The planned size of about 38,000 instances counted synthesized cells only,
and the layout adds about a quarter to that. The placed design of signoff-5
(``ENGINE_MULTIPLIERS`` at 4) holds 48,449 instances without tap and fill
cells, against 38,793 after scan insertion at the floorplan:

===============================================  ===========
change at placement (signoff-5)                   instances
===============================================  ===========
timing repair, buffers and remapped gates         +10,268
design repair (slew, load) and port buffers       +479
scan enable tree                                  +292
synthesis buffers taken out by repair             -1,383
===============================================  ===========

The engine takes 46% of the timing repair cells, and 37% sit at the top level between units. The
routed design adds the clock tree (855 buffers), hold and ECO buffers and 138
antenna diodes, 54,951 instances without taps and fill. The planned size is
therefore about 48,500 placed and 55,000 routed instances at four
multipliers, which the design needs as it stands. The closing run
signoff-8, after the change below and a setup repair after placement that
spends more area on slack, holds 53,495 placed instances without taps and
fill (floorplan check) and 57,261 in the finished design (sign-off's
count).

Change after the freeze
-----------------------

The stage margins' check (Technology and flow, section Stage margins)
reported the setup margin after placement missed on the input port paths
from ``probe_valid`` and
``probe_last`` into the frame counts of ``cfg_regs``: +1.075 ns against
1.25 ns, and +0.511 ns against 0.75 ns after the tree (closure-3 to
closure-8). Each count took a five-bit sum of itself and three one-bit
steps, and the late inputs ran through four full adders of 0.73 to
1.10 ns each at ss. Since commit ca211d4 the stepped values (plus one,
minus one, minus two) are formed from the count alone and the steps only
choose among them (``step_count`` in ``rtl/cfg_regs.v``). The function is
unchanged: the bench (14 of 14 items), coverage and mutants pass on it
(``signoff run --only bench,coverage,mutants``), and in signoff-8 the
equivalence, rtl and gate-level checks passed on the netlists built from
it. In closure-10 these paths left the margins' worst lists; the margins
after the tree and after global routing rose to +1.065 ns and +0.805 ns.
Synthesis now gives 38,222 cells and 8,794 registers: the counts' registers
take an enable, and synthesis keeps bit 4 of the probe FIFO's read index,
which it had dropped at the freeze. The outline stays as fixed at the
freeze.

Clock gating after the freeze
-----------------------------

The power breakdown of release 1.1 (runs/power-0.rst) gave the reason for
a second set of RTL changes: 159.9 mW on the workload against the goal of
140 mW (section Power), of which 21.6 mW was macro clock energy and 9.3 mW
the value chains' first places, enable flops that took every clock edge
and loaded once in 30 slots. Every gate below is a ``clock_gate``
instance (the kit's ``sdlclkp``) with its test enable on ``scan_en``. The
ports, registers and cycle behaviour at the ports are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - change
     - reason
     - run on it
   * - each used SRAM clock pin gated to the cycles in which its
       registered chip select is low; port 0 of the state memory also for
       port 1 accesses (``sram_512x32``, ``sram_256x32``)
     - the macro model charges its clock energy on every edge, selected
       or not; the state memory's collision check reads port 0's
       registered inputs
     - SRAM wrapper bench; macro1: 99.61 to 83.41 mW of macro power
   * - each value's first place clocked through a gate that its load
       slot's decode opens, 94 gates (``ekf_engine``)
     - 2,218 enable flops, 9.33 mW
     - engine bench; gate2: 125.89 mW in all
   * - the measurement queue entries, each lane's added term and
       exponent, the function unit's CORDIC state and divisor behind gates
       that open exactly when they load
     - registers that hold in most cycles
     - engine and function unit benches
   * - tried and taken out: capture flops behind a read gate, one gate per
       load slot, the lanes' operand registers behind a gate
     - trees of about 40 buffers per macro, a tree across the engine for
       each slot, and an undecided equivalence proof
     - macro1, gate1 to gate4, eq5 and eq6 (runs/clock-gating.rst)

On the RTL of 0c09f12 the top-level bench passes every run with 384 frame
cycles and a latency of 569 in ``workload``, coverage reaches 98.6% of
lines and 97.9% of branches, the mutant check catches 27 of 30 mutants
and 19 of 20 in control logic (limits 85% and 70%), and the synthesized
netlist proves equal to the RTL (eq7). With these changes the closing run
signoff-11 drew 133.73 mW on the workload (an estimate), under the goal,
and its bench, equivalence, coverage and mutant checks passed on the routed
netlist, but its layout missed the slew limit on 19 pins at ss and the
setup margin after global routing, because the value gates' trees crowd
the channels beside the macros (runs/clock-gating.rst, runs/signoff-11.rst).
With the layer table recalibrated, synthesis with ``-provable`` and the
ECO's new rules, and the same RTL, the closing run signoff-13 draws
128.84 mW, meets every limit but the die area goal, and is release 1.2
(runs/gated-closure.rst, runs/signoff-13.rst).

Release 1.3: error counts that hold
-----------------------------------

Release 1.3 changes two things that the host sees. The fields of ERRORS
(DROPPED and FRAMING) hold at 0xFFFF instead of wrapping, because firmware
judges the probe link and the feedback path by them, and a burst of
65,536 framing errors read as none in release 1.2. VERSION reads
0x00E4_0002. FRAMES keeps wrapping. Ports, pins, outline, clocks,
throughput and latency are those of release 1.2, and the timing arcs of
the views must stay within 2% of release 1.2's.

In the RTL each error count of ``cfg_regs`` takes
``count == 16'hFFFF ? count : count + 1`` when its enable is set. The held
value is formed from the count alone and the enable only chooses it,
because FRAMING's enable (``frame_discard``) comes late in the cycle from
``probe_valid`` and ``probe_last`` (section Change after the freeze).

Release 1.3 made this change as an ECO on release 1.2's finished layout,
with 31 new cells placed and routed by a script. Those scripts and checks
are kept in ``eco/`` and run at commit e6634d9 (runs/eco-1.rst). In
release 1.4 the change is part of the sources, and the block is laid out
anew.

Release 1.4: a bounded ring read
--------------------------------

Release 1.4 mends three faults of release 1.3. A host read of the ring
that waits holds back one write of the probe write buffer, so that it is
answered within a bounded number of wait states while discarded frames
arrive back to back (Tracker ports and registers, section Transfers and
responses). Capture mode leaves ``scan_en`` free, so that sign-off and the
hand-off constraints time its change between shift and capture into every
scan enable and clock gate test enable. The layer RC table takes per-layer
factors fitted on the block's routing (Technology and flow, section Layer
RC). Ports, pins, outline, clocks, throughput and VERSION are those of
release 1.3. Each host ring read made while a frame's beats wait in the
write buffer delays the frame's hand-over by one cycle, so the bound for a
frame that does not wait for the projection grows by one cycle for each such
read. The frame's own latency can grow by up to an engine interval (30
cycles, 24 with five multipliers), when the delay moves it to the next
interval (section Latency and the latency guard).

Release 1.5: SLAVE_STATUS read behind a clear
---------------------------------------------

Release 1.5 mends one fault of release 1.4. A SLAVE_STATUS read in the
address phase right behind the write that clears ABORTED returned ABORTED
1, because the read data took the register in the edge in which the write
cleared it; the read now takes ABORTED's next value (Tracker ports and
registers, section Core registers). Everything else is release 1.4's,
VERSION included.

Release 1.5 makes the change as an ECO on release 1.4's routed database,
which the flow rebuilds from release 1.4's RTL (``eco2/``): one input of the
cell that forms the read data's bit 1 moves from ABORTED's output to its
next value, the two nets are routed again, and no cell is added, moved,
resized or removed. A new layout of the mended RTL was not taken, because
it missed the slew, clock pin slew and port skew limits where release 1.4
meets them (runs/release-1.5.rst).

.. include:: plan/engine.rst

.. include:: plan/datapath.rst

.. include:: plan/floorplan.rst

.. include:: plan/technology.rst

.. include:: plan/clocktree.rst
