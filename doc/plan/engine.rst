=======================
Engine (``ekf_engine``)
=======================

The engine runs one extended Kalman filter step for each mode measurement
that the projection hands over. Each mode slot has the state
x = [xI, xQ, omega, gamma]: the in-phase and quadrature amplitude of the
mode, its rotation in radians per frame and its growth per frame. The engine
reads the mode's state and covariance from ``u_state_ram``, its noise model
from the frame's bank in ``u_noise_ram``, runs the filter step on
``ENGINE_MULTIPLIERS`` multiply-accumulate lanes and a shared function unit,
writes the new state back and passes it to the output unit.

The arithmetic is defined bit-exactly by ``model/engine.py``. The operations
are listed once, as data, in ``model/engine_program.py``. The model executes
that list in order, and ``model/engine_schedule.py`` schedules the same list
onto the lanes and writes the schedule as tables into
``rtl/engine_program.vh``. The RTL is hand-written and reads those tables, so
it computes the model's results by construction.

Filter
======

Prediction rotates the mode by omega and grows it by gamma to first order.
Omega and gamma are random walks.

.. math::

   \left[\begin{matrix} x_I' \\ x_Q' \end{matrix}\right] =
   (1 + \gamma) \left[\begin{matrix} \cos\omega & -\sin\omega \\ \sin\omega & \cos\omega \end{matrix}\right]
   \left[\begin{matrix} x_I \\ x_Q \end{matrix}\right],
   \qquad \omega' = \omega, \qquad \gamma' = \gamma

With u = R(omega) [xI, xQ] (the rotated state before growth), the Jacobian is

.. math::

   F = \left[\begin{matrix}
   (1+\gamma)\cos\omega & -(1+\gamma)\sin\omega & -x_Q' & u_I \\
   (1+\gamma)\sin\omega & (1+\gamma)\cos\omega & x_I' & u_Q \\
   0 & 0 & 1 & 0 \\
   0 & 0 & 0 & 1 \end{matrix}\right]

and the predicted covariance is P' = F P F\ :sup:`T` + diag(Q). The
measurement is z = [xI, xQ] with noise covariance R, so S = P'[0:2, 0:2] + R.

The update factors S as L D L\ :sup:`T` instead of dividing by its
determinant. The determinant of S spans twice the dynamic range of S, which
24 bits cannot hold, while each pivot below is a single covariance value:

.. math::

   r_a = 1/S_{00}, \quad l = S_{01} r_a, \quad d = S_{11} - l S_{01}, \quad r_d = 1/d

   h = P'_{:,1} - l P'_{:,0}, \quad g_a = P'_{:,0} r_a, \quad g_d = h r_d

   y_I = z_I - x_I', \quad y_Q = z_Q - x_Q', \quad y_r = y_Q - l y_I

   x = x' + g_a y_I + g_d y_r, \qquad P = P' - g_a P'^{T}_{:,0} - g_d h^{T}

This is the standard Kalman update with gain K = P' H\ :sup:`T` S\ :sup:`-1`,
written on the decorrelated innovation [yI, yr]. Only the 10 upper entries of
P are computed and stored, so P stays symmetric. An unseeded mode starts from
zero state and P = diag(P0) of its frame's bank.

Number formats
==============

Every value is a 24-bit two's complement integer with the binary point below
bit f, where f is the number of fraction bits. The covariance formats follow
the pattern f(Pij) = fi + fj along omega and gamma, so that the products of
one accumulation share a binary point, and the cross terms cover the range
that the diagonals allow by the Cauchy-Schwarz bound.

.. list-table::
   :header-rows: 1
   :widths: 34 10 28 28

   * - quantity
     - f
     - LSB
     - range
   * - xI, xQ, z, innovation
     - 4
     - 0.0625 unit
     - ±524,288 unit
   * - omega
     - 21
     - 4.8e-7 rad
     - ±4 rad
   * - gamma
     - 28
     - 3.7e-9
     - ±0.031
   * - P00, P01, P11, Q(I, Q), R, P0(I, Q)
     - 0
     - 1 unit\ :sup:`2`
     - ±8.4e6 unit\ :sup:`2`
   * - P02, P12
     - 13
     - 1.2e-4 unit rad
     - ±1024
   * - P03, P13
     - 17
     - 7.6e-6 unit
     - ±64
   * - P22, Q(omega), P0(omega)
     - 27
     - 7.5e-9 rad\ :sup:`2`
     - ±0.0625
   * - P23
     - 31
     - 4.7e-10
     - ±0.0039
   * - P33, Q(gamma), P0(gamma)
     - 35
     - 2.9e-11
     - ±2.4e-4
   * - rotation angle theta
     - 22
     - 2\ :sup:`-22` turn
     - ±2 turns
   * - cos, sin, (1 + gamma) cos, (1 + gamma) sin
     - 22
     - 2.4e-7
     - ±2
   * - uI, uQ (gamma column of F)
     - 0
     - 1 unit
     - ±8.4e6 unit
   * - gain rows I and Q, link l
     - 16
     - 1.5e-5
     - ±128
   * - gain row omega
     - 29
     - 1.9e-9 rad/unit
     - ±0.0156
   * - gain row gamma
     - 33
     - 1.2e-10 /unit
     - ±9.8e-4
   * - reciprocal mantissa
     - 22
     - 2.4e-7
     - 0.5 to 1, with exponent 0 to 22

The unit is the projection's output LSB. Words in memory are stored
sign-extended to 32 bits. The output unit takes the fraction bits of xI, xQ,
omega and gamma from ``X_FRAC_BITS``, ``OMEGA_FRAC_BITS`` and
``GAMMA_FRAC_BITS`` in ``model/engine.py``, and ``noise_words`` there turns a
real noise model into bank words.

Arithmetic rule
===============

Every result is one accumulate-and-round. The exact sum of one to four signed
24 x 24 products, plus an optional added term at the result's binary point,
is shifted right by s bits with round half up and saturated to 24 bits:

.. math::

   \mathrm{result} = \mathrm{sat}_{24}\left(\left\lfloor
   \frac{\sum \pm a_k b_k + 2^{s-1}}{2^s} \right\rfloor \pm c\right)

For the gain operations s is a static shift plus the reciprocal's exponent.
The lane adds c 2\ :sup:`s` + 2\ :sup:`s-1` to the accumulator before the
first product, which gives the same integer. The largest sum, with the added
term of (1 + gamma) cos at s = 28, needs 53 bits, so the accumulator is 53
bits wide (``ACCUMULATOR_BITS``), not 48.

Op list
=======

.. list-table::
   :header-rows: 1
   :widths: 52 12 12

   * - group
     - ops
     - products
   * - theta = omega / 2 pi
     - 1
     - 1
   * - (1 + gamma) cos, (1 + gamma) sin
     - 2
     - 2
   * - u and x'
     - 4
     - 8
   * - F P, each entry in two halves, and (F P) F\ :sup:`T` for the x block
     - 19
     - 38
   * - P' x block, P'(omega, omega) and P'(gamma, gamma) with Q
     - 5
     - 8
   * - S = P' + R
     - 3
     - 3
   * - link l and pivot d
     - 2
     - 2
   * - innovation yI, yQ, yr
     - 3
     - 3
   * - h, g\ :sub:`a`, g\ :sub:`d`
     - 12
     - 12
   * - new state
     - 4
     - 8
   * - new covariance
     - 10
     - 20
   * - total
     - 65
     - 105

The function unit adds three requests: sine-cosine of theta, 1/S\ :sub:`00`
and 1/d. The printed list comes from ``python3 -c "from model.engine_program
import PROGRAM; print(*PROGRAM.ops, sep='\n')"``.

Function unit
=============

``func_unit`` holds two iterative datapaths behind one operand port, a CORDIC
for sine and cosine and a divider for the reciprocal. A request is a
one-cycle start of either kind with its operand. The results stay on the
unit's outputs in the cycle in which the engine loads them.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * -
     - sine-cosine
     - reciprocal
   * - result cycle after the request (``FUNC_LATENCY``)
     - 13
     - 9
   * - cycles before the next request of the kind (``FUNC_OCCUPANCY``)
     - 13
     - 8
   * - requests a mode
     - 1
     - 2

Sine and cosine use rotation-mode CORDIC. The low 22 bits of theta are the
angle modulo one turn. Bits 21:20 select the quadrant and bits 19:0 give the
angle within it, which is rotated in 24 iterations of 29-bit arithmetic with
26 fraction bits. The start vector carries the inverse CORDIC gain. The
angle is captured in the request cycle, and the next 12 cycles do two
iterations each on the same three registers. A one-hot step register, fed by
the request, chooses each shift and arctangent by an and-or over the steps,
so the loop has no barrel shifter. The result is rounded to Q22 and turned
into the quadrant on its way out of the registers. Against the exact values
the error is below 1.75 LSB of Q22.

The reciprocal finds the leading one of a positive operand at bit n (0 to
22) and shifts it to bit 22 in the request cycle. Eight cycles of three
restoring steps then give 24 quotient bits of 2\ :sup:`45` divided by the
normalized operand. Dropping the lowest bit leaves the truncated 23-bit
quotient of 2\ :sup:`44`, the mantissa m, which is within 2 LSB of the exact
reciprocal. Then 1/a = m 2\ :sup:`-(22+n)`, and an operation that uses m adds
n to its shift. The exponent moves on with the quotient at the first step,
so the next request can be taken in the cycle of the last step. An operand
of zero or less returns m = 2\ :sup:`22`, n = 0, the reciprocal of one LSB,
so a broken noise model saturates rather than stalls.

Schedule
========

The engine starts a mode's program only on an interval boundary, when the
measurement queue (4 entries) is not empty. The program's events sit at fixed
cycles after that start, and consecutive modes repeat them one interval
later, so the lanes, the function unit's operand port and each memory port
are used at most once per slot of the interval. Each request also reserves
its function unit datapath for ``FUNC_OCCUPANCY`` slots, modulo the interval.
The scheduler places each operation's products in consecutive slots of one
lane, the operations that the estimate waits for first, and keeps the best of
400 seeded trials.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * -
     - 4 lanes
     - 5 lanes
   * - initiation interval
     - 30
     - 24
   * - lane slots used
     - 105 of 120
     - 105 of 120
   * - program length, cycles
     - 108
     - 108
   * - stages (modes in flight)
     - 4
     - 5
   * - estimate (``est_in_valid``), cycle after start
     - 87
     - 91
   * - last state write, cycle after start
     - 107
     - 107
   * - function unit requests, cycle after start
     - 7, 51, 68
     - 7, 56, 72
   * - value register bits
     - 3586
     - 4162

Within a mode, the state words are read on port 1 of ``u_state_ram`` in
cycles 0 to 13 (most urgent first) and the 11 noise words on port 0 of
``u_noise_ram`` in cycles 0 to 13. The P0 word of each diagonal entry is read
in the same cycle as that entry, and a multiplexer takes one or the other by
the mode's seeded flag. Port 0 of ``u_state_ram`` carries the 14 write-backs,
the last in cycle 107. The other slots of each port
are left to the host.

A lane takes its operands in the issue cycle, multiplies in the next, and
accumulates, rounds and saturates in the third, so a result written at the
end of cycle t + k + 1 follows an operation of k products issued from cycle
t. The adder, the variable right shift of up to 28 bits and the saturation
all close in that third cycle. A value lives in a chain of registers that
moves one place at every interval boundary. An operation reads the place that
matches its own stage, so no register is shared between modes in flight.
The first place of each chain is loaded in one slot of the interval,
through a ``clock_gate`` of its own that the decode of that slot opens (94
gates). The later places (1368 bits with 4 lanes, 1944 with 5) are clocked
through one ``clock_gate`` that opens only for the boundary edge. The
measurement queue entries, each lane's added term and exponent, and the
function unit's CORDIC state and divisor are clocked through gates that
open exactly when they load. Every gate is the kit's scan clock gate with
its test enable on ``scan_en``.

Program tables
==============

The engine's modules (``ekf_engine``, ``engine_select``, ``engine_lane``,
``engine_mul`` and ``func_unit``) are hand-written Verilog. The schedule
reaches them only as data: ``rtl/engine_program.vh`` holds nothing but
localparams, each given for 4 and for 5 lanes and chosen by
``ENGINE_MULTIPLIERS``, and ``rtl/func_unit_tables.vh`` holds the CORDIC start
value and arctangent table. Both are written by ``model/engine_schedule.py``
and are never edited by hand.

Every value that an operation reads lives in a chain of places, one place for
each stage in which it is read. Places are numbered value by value in the
order of the value tables, and the constants take the numbers after the last
place. Each table is a packed vector with entry 0 in the low bits. A slot
table has 32 entries, one for each slot of the interval, and place 255 in a
slot table means that nothing is selected.

.. list-table::
   :header-rows: 1
   :widths: 38 14 48

   * - table
     - entries
     - contents
   * - ``VALUE_WIDTH``, ``VALUE_LENGTH``
     - one a value
     - register width (24, or 5 for a reciprocal exponent) and chain length
   * - ``VALUE_LOAD_SLOT``, ``VALUE_SOURCE``
     - one a value
     - slot in which the first place loads, and its source (a lane, either
       function unit result, a noise word, a state word, or a measurement)
   * - ``VALUE_LOAD_STAGE``
     - one a value
     - stage whose seeded flag chooses between a state word and zero or P0
   * - ``CONSTANT_VALUE``
     - one a constant
     - the constant operands (1, 1.0 in the x format, and 1/2 pi)
   * - ``LANE_A_SOURCE``, ``LANE_B_SOURCE``
     - 32 a lane
     - place of each product operand
   * - ``LANE_ADDEND_SOURCE``, ``LANE_EXPONENT_SOURCE``
     - 32 a lane
     - place of the added term and of the reciprocal exponent, in the slot of
       an operation's first product
   * - ``LANE_SHIFT``, ``LANE_CONTROL``
     - 32 a lane
     - static shift, and the control bits of ``engine_lane``
   * - ``FUNC_KIND``, ``FUNC_SOURCE``
     - 32
     - function unit request kind and operand place
   * - ``STATE_READ``, ``STATE_READ_WORD``, ``NOISE_READ``, ``NOISE_READ_WORD``
     - 32
     - memory reads of the mode in its first stage
   * - ``STATE_WRITE``, ``STATE_WRITE_WORD``, ``STATE_WRITE_STAGE``,
       ``STATE_WRITE_SOURCE``
     - 32
     - write-back: word, stage of the mode written, and place of the value
   * - ``ESTIMATE_SOURCE``
     - 4
     - places of xI, xQ, omega and gamma in the estimate slot

``ekf_engine`` builds one register for each place in generate loops. The
first place of a chain loads from its source on its own gated clock, and
the later places shift on the gated chain clock. Every operand,
the function unit operand and the write-back value come from an
``engine_select`` instance, which takes its slot table as a parameter, lists
the places that the table names, and builds an and-or multiplexer over those
places alone from the decoded slot. A lane operand therefore chooses among at
most 30 places, not all of them. The shift, control and memory tables are
indexed by the slot counter and become small decoders.

Ports and flags
===============

``modes_held[m]`` rises in the cycle of the mode's first state read and falls
in the cycle after its last write-back. The seeded flag is sampled at the
boundary that starts the mode, together with any SEED_CLEAR of that cycle.
A clear of a held mode is kept and applied when its write-back ends, also
when it arrives in the last write-back cycle. ``bank_release`` pulses in the
cycle after the last noise read of a mode with ``meas_last``, and
``frame_done`` in the cycle after the last write-back of such a mode.
Measurements arrive in mode order, so a mode starts again at least 12
intervals (360 or 288 cycles) after its previous start, long after its
write-back, and its state reads always see the written-back words.

From a measurement to its estimate, the latency is the wait for a boundary
(1 to an interval) and the queue ahead of it, plus 87 cycles (91 with 5
lanes). The projection hands modes 10 and 11 over together at the end of a
frame, so the last estimate of a frame leaves at most 2 x 30 + 87 = 147
cycles after them with 4 lanes and 2 x 24 + 91 = 139 with 5, and
``frame_done`` 21 or 17 cycles later.

Size and timing
===============

The engine is synthesized alone with the project's synthesis script at the
ss, 100 C, 1.60 V corner, with ideal clocks, the layer RC table for wires and
no placement. A second run at a period of 11.25 ns, the clock less the 10%
placement margin, with the 3% setup uncertainty on top, shows that every
stage keeps that margin.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * -
     - 4 lanes
     - 5 lanes
   * - cells at 12.5 ns
     - 25,408
     - 29,232
   * - registers
     - 5,087
     - 5,919
   * - function unit
     - 3,584
     - 3,594
   * - each lane with its multiplier
     - about 3,300
     - about 3,250
   * - operand and write-back selects
     - 4,166
     - 4,174
   * - value registers, queue and control
     - 4,611
     - 5,188
   * - slack estimate at 11.25 ns
     - 0.03 ns
     - 0.04 ns

The latest paths are a lane's multiply stage and the CORDIC loop. These
figures are estimates before placement.

Noise model limits
==================

The formats bound what the host can load. The measurement noise R (II and
QQ) should be at least 256 unit\ :sup:`2`, so that the omega and gamma gain
rows stay in range. The initial omega variance P0(omega) should satisfy
R/A\ :sup:`2` < P0(omega) < 2\ :sup:`21`/A\ :sup:`2` for the largest
amplitude A that the mode reaches: below, the filter locks slowly, and above,
the predicted covariance A\ :sup:`2` P22 saturates P00 and the filter
diverges. Q(omega) and Q(gamma) should be at least ten LSB (about 1e-7 and
3e-10), so that P22 and P33 never settle at a few LSB.

Tracking check
==============

``tests/engine/tracking.py`` runs the fixed-point filter and a
floating-point EKF with the same noise model side by side over 200 frames,
for amplitudes 100 to 100,000, omega 0.02 to 1.6 rad per frame and gamma
-0.01 to 0.01, with measurement noise from 16 to 450 units. Over the last 100
frames the RMS phase error of the fixed-point filter is at most 1.35 times
that of the float filter, and where one filter loses the mode the other does
too. Both lose it from a cold start at 100 units with omega of 1 rad per frame
or more, because R/A\ :sup:`2` is then above the largest P0(omega) that the
format allows. At 1,000 units and more both track every case.

Verification
============

``tests/engine/run_bench.py`` builds ``tests/engine/engine_tb.sv`` with
Verilator for 4 and for 5 lanes and runs 26 frames (312 modes). It drives
measurements in projection pairs and in bursts that fill the queue, a core
reset with modes in flight, and seed clears at random and aimed at the start
and the last write-back cycle of a mode. The memories in the testbench have
the wrappers' read latency of 3 cycles. Half of the modes track synthetic
signals and the other half use extreme noise models (tiny, zero, negative and
full-scale values) and measurements (random and full scale). The checker
replays the log against ``mode_step`` and compares every estimate and every
state write, the state and noise read addresses, the interval boundary of
each start, ``modes_held``, the seeded flags in every cycle, ``bank_release``
and ``frame_done``. It prints the latency from each measurement to its
estimate, and from mode 11's measurement to its estimate in frames of pair
traffic. Each configuration runs in under a second after a build
of about 12 seconds. With ``--four-state`` the same stimulus also runs in
Icarus Verilog, and its log must equal the two-state log, with no control
output unknown in any cycle after reset. That run takes about a minute for
each configuration.

``tests/engine/run_func_unit.py`` checks ``func_unit`` alone against
``model/func_unit.py`` on 4,096 operands (random words, powers of two and
their neighbours, zero, negative and full-scale values). Requests of each
kind come as close as ``FUNC_OCCUPANCY`` allows, and each result is read in
the cycle given by ``FUNC_LATENCY``.
