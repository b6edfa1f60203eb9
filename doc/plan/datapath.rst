==================================
Probe input, projection and output
==================================

Three units surround the engine. ``probe_in`` takes probe beats, writes each
frame into the ring and hands complete frames to ``proj_array``, which
projects them on the frame's geometry set with four ``proj_mac`` units and
passes two modes to the engine after each pass. ``est_out`` turns every
updated mode state from the engine into the four 16-bit estimate fields and
offers them on the estimate port. All three run on ``core_clk`` and are reset
by the synchronized core reset. The bit-exact reference is
``model/projection.py`` for the projection and ``model/output.py`` for the
estimate fields.

Probe input
===========

Framing
-------

``probe_in`` counts the beats of the frame in progress (0 to 31). The first
accepted beat of a frame captures ``cfg_geom_sel`` and ``cfg_bank_sel``, marks
the frame's ring slot as busy and pulses ``frame_start`` in the same cycle.
Beat 31 with ``probe_last`` completes the frame (``frame_accepted``) and
advances the write slot. A framing error discards the frame in the cycle of
the offending beat and pulses ``frame_discard`` with the set and bank that the
frame captured. The slot is then reused by the next frame. After beat 31
without ``probe_last`` the unit drops beats, with ``probe_ready`` high and
nothing written, up to and including the next beat with ``probe_last``.

``frame_start`` and ``frame_discard`` are combinational from the handshake,
so the geometry set is counted as in use from the cycle in which the frame
captures it. A one-beat frame (``probe_last`` on beat 0) raises both pulses in
the same cycle, and ``cfg_regs`` counts both.

``probe_ready`` is a function of registers and configuration inputs only,
never of ``probe_valid`` or ``probe_last``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - state
     - ``probe_ready``
   * - core reset, or its first cycle after
     - low
   * - dropping after a missing ``probe_last``
     - high
   * - beat 0
     - ENABLE high, the write slot free and the write buffer not full
   * - beats 1 to 30
     - the write buffer not full
   * - beat 31
     - the latency guard open and the write buffer not full

Ring writes
-----------

The ring has one datapath port. The projection reads it in every other cycle
while it runs, and ``probe_in`` merges those reads with its own writes into
the single ring request to ``mem_host``. A read from ``proj_array`` always
goes first, and a write goes in every cycle without one, unless ``mem_host``
holds it back with ``host_ring_wait`` while a host read of the ring waits. The
host read then takes that cycle, so each host read costs the buffer one write.
Beats therefore wait in ``probe_fifo``, a 16-entry write buffer that holds the
data, the ring word (32s + i) and a flag on beat 31 of a complete frame.
Because reads and writes share one port in order, every read of a frame
follows its last write, and a slot that the projection has released can be
written in the next cycle.

A frame waits in a one-entry hand-over register until its beat 31 has left
the buffer, and only then raises ``frame_ready``. The latency guard keeps a
second complete frame from arriving before the first is taken, so one entry
is enough.

The buffer size follows from the worst burst under the guard. While the
projection runs, the buffer drains one word every two cycles. The longest run
of back-to-back beats is beat 31 of one frame followed by beats 0 to 30 of the
next, which is 32 beats and leaves 16 in the buffer. The buffer then fills for
at most a cycle or two at the end of such a burst, longer while the host reads
the ring (Tracker ports and registers, section Probe input). In the projection
bench it was full in 58 cycles over 20 flooded frames, with no effect on the
frame rate. Repeated framing errors can keep beats coming without the guard,
and then ``probe_ready`` follows the buffer.

Latency guard
-------------

Beat 31 is taken only when no complete frame waits in the hand-over register
and the projection is idle or has at most 192 cycles of its current frame
left (``proj_cycles_left`` no more than 192). The guard is applied at beat 31
whether or not ``probe_last`` comes with it.

The projection bench measures 584 cycles from a held beat 31 to the last
measurement of that frame: 192 cycles of the previous frame, 384 of its own
and 8 through the pipeline. From the last measurement to the last estimate
beat the engine adds its own latency for modes 10 and 11 and ``est_out`` adds
21 cycles. The budget against the 800-cycle limit is in the Tracker
specification, section Latency and the latency guard.

Projection
==========

Schedule
--------

A frame takes 6 passes of 64 cycles. In cycle t = 64p + k of a frame,
``proj_array`` requests matrix word 128g + t div 3 from ``u_mat(t mod 3)`` and
from ``u_mat(3 + t mod 3)``, and in even cycles ring word 32s + k div 2. Each
matrix memory is therefore read in one cycle in three and the ring in one
cycle in two. MAC j takes row 4p + j, so a pass gives the I and Q rows of
modes 2p and 2p + 1. A new frame starts in the cycle after t = 383 when
``frame_ready`` is high, which gives 384 cycles a frame with no gap.

Read data come from the wrappers' capture flops three cycles after the
request. A token with the pass position and the memory index follows each
request through three flops, so the coefficient multiplexer and the sample
selection need no counters of their own. The ring word gives sample k from
bits 15:0 in its own cycle and sample k + 1 from bits 31:16 one cycle later.
The upper half is kept in a register, because the capture flop holds a word
for one cycle only.

MAC
---

Each ``proj_mac`` registers its coefficient, multiplies it by the shared
registered sample (16 x 16 signed) into a product register, and adds the
product into a 38-bit accumulator. The accumulator starts every pass at
2\ :sup:`13` instead of 0, so its bits 37:14 are already z = (acc + 2\
:sup:`13`) >>> 14 and no adder follows it. The exact sum of 64 products is
below 2\ :sup:`36` in magnitude, so 38 bits never overflow and z never needs
saturation. All MAC registers are clocked through one ``clock_gate``, which is
enabled while any token is in the three stages.

From request to result a sample takes 6 cycles: 3 in the memory, 1 in the
input registers, 1 in the multiplier and 1 in the accumulator. In the cycle
after the accumulator holds the last sum of a pass, ``meas_valid`` is raised
for mode 2p with MACs 0 and 1, and in the next cycle for mode 2p + 1 with
MACs 2 and 3, held in a register meanwhile. ``meas_bank`` is the frame's noise
bank and ``meas_last`` marks mode 11.

Releases
--------

``slot_free`` is pulsed in the cycle after the last ring read of a frame
(t = 382), and ``geom_release`` in the cycle after its last matrix read
(t = 383). A host write to the released set or slot is performed after those
reads in the wrapper's input stage, so it never changes a word that the frame
still needs.

Output unit
===========

Formats
-------

Each ``est_data`` word holds four fields. The state words come from the
engine in its formats: xI and xQ with 4 fraction bits (z units), omega in
radians per frame with 21 fraction bits and gamma per frame with 28 fraction
bits.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - bits
     - field
     - computation
   * - 15:0
     - amplitude
     - CORDIC magnitude of (xI, xQ) times 39797, rounded and shifted right by
       27, saturated at 0xFFFF. One unit is 2\ :sup:`8` state units (16 z
       units).
   * - 31:16
     - phase
     - CORDIC angle (2\ :sup:`-22` turn) plus 32, bits 21:6. One unit is
       2\ :sup:`-16` turn.
   * - 47:32
     - frequency
     - omega times 166886, plus 2\ :sup:`24`, shifted right by 25, saturated
       to 16 bits. One unit is 2\ :sup:`-16` turn per frame (3.05 Hz at
       200 kHz frames).
   * - 63:48
     - growth rate
     - gamma plus 2\ :sup:`9`, shifted right by 10. One unit is 2\ :sup:`-18`
       per frame (0.763 s\ :sup:`-1`). The 24-bit gamma always fits.

Every shift rounds half up. 166886 is 2\ :sup:`20`/(2 pi) rounded, and with
the shift of 25 it turns radians with 21 fraction bits into 2\ :sup:`-16`
turn. The constants follow the engine's formats and are computed in
``model/output.py``. The RTL holds them as local parameters of ``est_out``,
and the output bench compares every field with the model, so a change of
format fails there until both agree.

CORDIC
------

``est_cordic`` is a vectoring CORDIC with one iteration a cycle. The inputs are
extended by three guard bits. A vector in the left half plane is first turned
by a quarter turn (clockwise if yQ is not negative, counterclockwise
otherwise) and the angle register starts at plus or minus 2\ :sup:`20`. Then
16 iterations i = 0 to 15 each add or subtract y >>> i and x >>> i, choosing
the direction by the sign of y (y not negative counts as positive), and add
or subtract atan(2\ :sup:`-i`) from a table in 2\ :sup:`-22` turn. The
registers are 29 bits wide: 24 input bits, 3 guard bits and 2 bits for the
CORDIC gain of 1.647 on a vector of length up to sqrt(2) times full scale.
The magnitude is never negative, so the gain multiplier takes its low 28 bits.
The angle wraps modulo a full turn in 22 bits.

Against the exact magnitude and angle of the integer inputs, the amplitude
field is within 0.6 of a unit everywhere. The phase field's error, taken
modulo a turn, grows at small amplitudes, where the guard bits no longer cover
the shifted-out bits of the iterations:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - amplitude field
     - largest phase error (units)
   * - 0
     - 1799
   * - 1
     - 37.66
   * - 2 to 3
     - 14.48
   * - 4 to 7
     - 7.60
   * - 8 to 15
     - 3.66
   * - 16 to 31
     - 2.18
   * - 32 to 63
     - 1.54
   * - 64 to 127
     - 1.17
   * - 128 to 255
     - 1.01
   * - 256 and more
     - 0.93

The figures come from the model for every input whose two parts both lie
between -2\ :sup:`17` and 2\ :sup:`17`, which holds every input of amplitude
fields 0 to 510, and for every input of the fields 2\ :sup:`k` - 1 and
2\ :sup:`k` (k = 9 to 15), 46340 and 46341. Above 510 the error from the
shifted-out bits falls further as the amplitude grows. At 16 iterations the
remaining angle is below atan(2\ :sup:`-15`), about 0.3 of a phase unit.

Timing
------

An estimate takes 19 cycles from ``est_in_valid`` to the frame buffer: 1 to
load the CORDIC, 16 iterations, 1 for the gain and frequency products and 1 to
round and pack. Its beat can be offered two cycles later, so ``est_valid``
rises 21 cycles after ``est_in_valid`` when the port is free. The CORDIC and
the input hold registers are free again 17 cycles after ``est_in_valid``,
which the engine's initiation interval (24 or 30 cycles) always allows.

Frame buffer and drop rule
--------------------------

The frame buffer holds 12 words, one for each mode, each behind its own
``clock_gate``. The beat on offer sits in the output register, which drives
``est_valid``, ``est_last`` and ``est_data`` directly from flops and is cleared
by reset. ``est_out`` keeps two counts for the frame on offer: words written
and beats loaded into the output register. A word can be loaded once it has
been written, so beats follow the engine's modes as they arrive and
``est_valid`` can fall between them.

The drop decision is made in the cycle in which a mode 0 word reaches the
buffer, 19 cycles after its ``est_in_valid``. If all 12 beats of the frame on
offer were taken in earlier cycles, the new frame becomes the frame on offer.
Otherwise the new frame is dropped whole, ``est_drop`` is pulsed one cycle
later, and its modes 1 to 11 are not stored. A last beat taken in the decision
cycle itself counts as untaken. ``est_frame_done`` is pulsed one cycle after
the handshake of a beat with ``est_last``. The engine's ``est_in_last`` is not
needed, because the buffer counts modes, and ``est_out`` has no port for it.

Ports
=====

``probe_in``
------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - ``core_clk`` and the synchronized core reset (active low)
   * - ``scan_en``
     - in
     - 1
     - test enable of the write buffer's clock gates
   * - ``probe_valid``, ``probe_ready``, ``probe_last``, ``probe_data``
     - 
     - 1, 1, 1, 32
     - the probe port
   * - ``cfg_enable``, ``cfg_geom_sel``, ``cfg_bank_sel``
     - in
     - 1, 2, 2
     - CTRL.ENABLE and SELECT from ``cfg_regs``
   * - ``frame_start``, ``frame_geom``, ``frame_bank``
     - out
     - 1, 2, 2
     - a frame's first beat was taken, with the set and bank it captured
   * - ``frame_discard``, ``discard_geom``, ``discard_bank``
     - out
     - 1, 2, 2
     - a frame was discarded, with its set and bank
   * - ``frame_accepted``
     - out
     - 1
     - beat 31 with ``probe_last`` was taken
   * - ``frame_ready``, ``ready_slot``, ``ready_geom``, ``ready_bank``
     - out
     - 1, 3, 2, 2
     - a complete frame is in the ring, with its slot, set and bank
   * - ``frame_take``
     - in
     - 1
     - the projection takes the ready frame in this cycle
   * - ``proj_busy``, ``proj_cycles_left``
     - in
     - 1, 9
     - projection state for the latency guard
   * - ``slot_free``, ``free_slot``
     - in
     - 1, 3
     - the projection has made its last read of a slot
   * - ``proj_ring_en``, ``proj_ring_addr``
     - in
     - 1, 8
     - the projection's ring read request
   * - ``host_ring_wait``
     - in
     - 1
     - a host read of the ring waits in ``mem_host``, so the buffer holds its
       write
   * - ``dp_ring_en``, ``dp_ring_we``, ``dp_ring_addr``, ``dp_ring_wdata``
     - out
     - 1, 1, 8, 32
     - the datapath's combined ring request to ``mem_host``

``proj_array``
--------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - clock, core reset, test enable of the MAC clock gate
   * - ``frame_ready``, ``ready_slot``, ``ready_geom``, ``ready_bank``
     - in
     - 1, 3, 2, 2
     - from ``probe_in``
   * - ``frame_take``
     - out
     - 1
     - to ``probe_in``, combinational from ``frame_ready``
   * - ``proj_busy``, ``proj_cycles_left``
     - out
     - 1, 9
     - a frame is in the projection, and its issue cycles left (383 - t)
   * - ``slot_free``, ``free_slot``
     - out
     - 1, 3
     - to ``probe_in``
   * - ``geom_release``, ``release_geom``
     - out
     - 1, 2
     - to ``cfg_regs``, after the last matrix read of a frame
   * - ``proj_ring_en``, ``proj_ring_addr``, ``ring_rdata``
     - 
     - 1, 8, 32
     - ring reads through ``probe_in``, and the ring wrapper's ``rdata0``
   * - ``dp_mat_en``, ``dp_mat_addr``
     - out
     - 6, 54
     - read requests to ``mem_host``, memory n in bit n and bits 9n+8:9n.
       The datapath never writes the matrix memories, so their write enables
       and data are tied low at the top.
   * - ``mat0_rdata`` to ``mat5_rdata``
     - in
     - 32 each
     - the matrix wrappers' ``rdata0``
   * - ``meas_valid``, ``meas_mode``, ``meas_i``, ``meas_q``, ``meas_bank``, ``meas_last``
     - out
     - 1, 4, 24, 24, 2, 1
     - one mode's measurement to the engine

``est_out``
-----------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - clock, core reset, test enable of the buffer's clock gates
   * - ``est_in_valid``, ``est_in_mode``
     - in
     - 1, 4
     - an updated mode state from the engine
   * - ``est_in_xi``, ``est_in_xq``, ``est_in_omega``, ``est_in_gamma``
     - in
     - 24 each
     - the updated state words
   * - ``est_valid``, ``est_ready``, ``est_last``, ``est_data``
     - 
     - 1, 1, 1, 64
     - the estimate port
   * - ``est_drop``, ``est_frame_done``
     - out
     - 1, 1
     - to ``cfg_regs``, one cycle after the drop decision and after the
       ``est_last`` handshake

Verification
============

The unit benches are in ``tests/datapath`` and run in Verilator with
``make -C tests/datapath``, which first writes their vectors from the model
into ``build/data/datapath``. The memories are the real wrappers around
behavioral macro models that give read data after the falling edge and a
poison value in every cycle without a read.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bench
     - checks
   * - ``proj``
     - ``probe_in`` and ``proj_array`` with the ring and matrix memories: 40
       frames with random and extreme matrices and samples over four sets,
       offered back to back, with random gaps and one every 400 cycles. Every
       measurement against the model, mode order, bank and ``meas_last``, the
       set and bank handed over, release and free pulses, the latency guard on
       every beat 31, 384 cycles a frame when flooded, and the projection
       latency.
   * - ``probe``
     - the same units with 90 groups of beats: good frames, ``probe_last``
       early (beats 0 to 30) and missing (with 1 to 6 dropped beats), ENABLE
       falling inside a frame, among dropped beats and between frames.
       ``probe_ready`` in every cycle against the rules above, the
       ``cfg_regs`` pulses with their sets and banks, and the measurements of
       the good frames only.
   * - ``est_out``
     - 80 frames of random and extreme states against the model, with
       ``est_ready`` high, random, stalled for up to 1,500 cycles, and held so
       that the last beat is taken in the decision cycle or the one before.
       Every delivered word, ``est_last``, the drop count, the frame count,
       data held while waiting, and ``est_valid`` low in reset.

Figures from these benches:

=================================================  ======
figure                                             value
=================================================  ======
projection cycles a frame, flooded                 384
beat 31 to last measurement, worst                 584
write buffer peak (entries)                        16
frames dropped in the ``est_out`` bench            21
=================================================  ======

A unit synthesis at ss, 100 C, 1.60 V with a 12.5 ns clock and 2 ns at the
unit ports met timing in each unit, by the synthesis tool's estimate before
placement. These figures are estimates and are superseded by the block's own
runs:

================  ======  =========  ==============
unit              cells   registers  area (um2)
================  ======  =========  ==============
``probe_in``      1277    701        18544
``proj_array``    4060    544        38044
``est_out``       3538    1101       41009
================  ======  =========  ==============
