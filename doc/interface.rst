===========================
Tracker ports and registers
===========================

``ekf_tracker`` takes frames of 64 magnetic probe samples on a valid/ready
input, tracks 12 rotating mode slots with an extended Kalman filter, and sends
the amplitude, phase, frequency and growth rate of every mode on a valid/ready
output. The host loads measurement matrices and noise models, starts and stops
the tracker and reads its status over an AHB-Lite slave. The probe and estimate
interfaces run on ``core_clk`` (80 MHz, one frame every 400 cycles at the probe
rate of 200 kHz) and the AHB-Lite slave on ``fabric_clk`` (50 MHz), which is
asynchronous to ``core_clk``.

The parameter ``ENGINE_MULTIPLIERS`` (4 or 5, default 4) sets the number of
engine multipliers. It changes the engine's throughput and the timing of the
estimates and of host state reads, and nothing else that is visible at the
ports.

Ports
=====

Every port is on the south edge. The table lists them from west to east, in
the order of the pins (214 in all).

.. list-table::
   :header-rows: 1
   :widths: 12 26 6 6 50

   * - group
     - port
     - dir
     - width
     - function
   * - estimates
     - ``est_valid``
     - out
     - 1
     - an estimate beat is on offer
   * -
     - ``est_ready``
     - in
     - 1
     - the receiver takes the beat
   * -
     - ``est_last``
     - out
     - 1
     - high on the beat of mode 11
   * -
     - ``est_data``
     - out
     - 64
     - one mode's estimate (`Estimate output`_)
   * - core clock
     - ``core_clk``
     - in
     - 1
     - 80 MHz (12.5 ns)
   * -
     - ``core_rst_n``
     - in
     - 1
     - active low, asserted asynchronously, deassertion synchronized inside
   * - probes
     - ``probe_valid``
     - in
     - 1
     - a probe beat is offered
   * -
     - ``probe_ready``
     - out
     - 1
     - the tracker takes the beat
   * -
     - ``probe_last``
     - in
     - 1
     - high on beat 31 of a frame
   * -
     - ``probe_data``
     - in
     - 32
     - bits 15:0 sample 2i, bits 31:16 sample 2i+1 of beat i, signed
   * - fabric clock
     - ``fabric_clk``
     - in
     - 1
     - 50 MHz (20 ns), asynchronous to ``core_clk``
   * -
     - ``fabric_rst_n``
     - in
     - 1
     - active low, deasserted synchronously to ``fabric_clk`` as AHB
       requires of HRESETn, used directly by the fabric domain
   * - AHB-Lite
     - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     - 56
     - slave inputs on ``fabric_clk``
   * -
     - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 34
     - slave outputs on ``fabric_clk``
   * - scan
     - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``
     - in
     - 10
     - test controls and chain inputs
   * -
     - ``scan_out[7:0]``
     - out
     - 8
     - chain outputs

The slave has no HBURST, HPROT or HMASTLOCK inputs. Every transfer is taken on
its own, so SEQ is handled exactly as NONSEQ.

The scan ports serve test only. In functional operation ``scan_en`` and
``scan_mode`` must be held low. The chains are stitched in the layout, so in
the RTL ``scan_in`` is unused and ``scan_out`` is tied low. The three modes are
set by the two controls:

========  ===========  =============
mode      ``scan_en``  ``scan_mode``
========  ===========  =============
func      0            0
shift     1            1
capture   0            1
========  ===========  =============

With ``scan_mode`` high every reset is taken straight from its pin, every SRAM
chip select is held inactive, and ``scan_en`` enables every clock gate.

Probe input
===========

A frame is 32 beats. Beat i carries samples 2i and 2i+1, so sample k of the
frame is bits 15:0 (k even) or bits 31:16 (k odd) of beat k div 2.
``probe_last`` is high on beat 31 and on no other beat. The usual valid/ready
rules apply: a beat is taken in a cycle in which ``probe_valid`` and
``probe_ready`` are both high, and the source holds the beat until then.
``probe_ready`` does not depend on ``probe_valid`` or ``probe_last``.

A frame begins with its first accepted beat. In that cycle it captures the
geometry set (SELECT.GEOM) and the noise bank (SELECT.BANK) that it will use
throughout, and it stays in flight until the engine has written back its mode
11, or until it is discarded for a framing error. The tracker samples
CTRL.ENABLE only at the first beat of a frame. While ENABLE is 0,
``probe_ready`` stays low between frames, and a frame that has already begun
is completed.

``probe_ready`` is low only in these cases:

- while the core domain is in reset and in the first cycle after it
  (`Resets`_),
- between frames while ENABLE is 0,
- at the first beat of a frame while its ring slot, the next in turn, is
  still in use,
- at beat 31 while the latency guard holds it,
- while the probe input's write buffer is full.

The ring takes one write in every cycle in which neither the projection nor
a host read uses it. The projection reads it every other cycle, and each host
read of the ring holds back one write. Beats wait in the write buffer for a
free cycle. It can fill for a few cycles when beats arrive back to back across
a frame boundary while the projection runs, or through a run of framing
errors, and each host read of the ring in that time keeps it full for two
cycles more. This never lowers the frame rate, because the projection sets it.

Latency guard
-------------

Beat 31 of a frame is taken only in a cycle in which no other complete frame
waits for the projection and the projection is either idle or working on the
previous frame with at most 192 cycles of it left. The guard applies to the
32nd beat of every frame, with or without ``probe_last``. With it, every
accepted frame's last estimate beat follows its beat 31 within 800 core cycles
while ``est_ready`` is high (Tracker specification, section Latency and the
latency guard). A steady stream of frames whose last beats are offered 400
or more cycles apart is never held. Frames offered as fast as they are taken
are accepted one every 384 cycles, the projection's time for a frame.

Ring slots
----------

Each frame is written to the ring, slot s holding beat i at word 32s + i.
After a core reset the first frame goes to slot 0. The slot advances to the
next (modulo 8) when a frame is accepted, so the beats of a discarded frame
remain in its slot until the next frame overwrites them. A slot is free once
the projection has read its frame for the last time. Because the guard lets at
most three frames hold slots (one in the projection, one waiting and one
arriving), the ring never runs out of slots in operation.

Framing errors
--------------

A frame is well framed when ``probe_last`` is high on its beat 31 and on no
earlier beat. Two errors are recognized:

- ``probe_last`` on beat i < 31. The beat is taken and the frame is discarded
  at that beat. The next beat begins a new frame.
- Beat 31 without ``probe_last``. The beat is taken and the frame is
  discarded. Every later beat up to and including the next one with
  ``probe_last`` is taken and dropped, whatever ENABLE and the ring slots
  hold. The beat after it begins a new frame.

A discarded frame increments ERRORS.FRAMING once, releases its geometry set
and noise bank, and gives no estimates. It still sets STATUS.LAST_GEOM and
STATUS.LAST_BANK when it begins. The offending beat is written to the ring
like the frame's earlier beats. The beats dropped after a missing
``probe_last`` are not written.

Estimate output
===============

Each frame gives 12 beats in mode order 0 to 11, with ``est_last`` high on the
beat of mode 11. A beat is offered as soon as its mode's update is finished,
so ``est_valid`` can fall between the beats of a frame. Once ``est_valid`` is
high, the beat stays unchanged until it is taken. ``est_data`` and
``est_last`` have no meaning while ``est_valid`` is low.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - bits
     - field
     - format
   * - 15:0
     - amplitude
     - unsigned, saturated at 0xFFFF
   * - 31:16
     - phase
     - two's complement, 2\ :sup:`-16` turn
   * - 47:32
     - frequency
     - two's complement, 2\ :sup:`-16` turn per frame, saturated
   * - 63:48
     - growth rate
     - two's complement, 2\ :sup:`-18` per frame, saturated

The reference model in the repository defines every field bit-exactly, and
the testbench takes its expected values from it.

Stall and drop rule
-------------------

The filter never waits on ``est_ready``. The output unit holds one frame, the
frame on offer, from its mode 0 until its mode 11 beat has been taken. A
frame on offer is always delivered whole and unchanged. When the mode 0
estimate of a newer frame reaches the output unit while any beat of the frame
on offer is still untaken, the newer frame is dropped whole and ERRORS.DROPPED
increments. A last beat taken in that same cycle still counts as untaken. A
dropped frame has still updated the filter state.

The testbench cannot see the cycle in which a newer frame reaches the output
unit. It checks that every delivered frame is complete, unchanged and in
order, and that ERRORS.DROPPED equals the number of accepted frames that were
never delivered, once every frame has left the tracker.

Host interface
==============

Transfers and responses
-----------------------

A transfer begins in a cycle with ``ahb_hsel`` and ``ahb_hready`` high and
``ahb_htrans`` NONSEQ or SEQ. The slave answers with an OKAY response or the
two-cycle ERROR response (``ahb_hreadyout`` low and ``ahb_hresp`` high, then
both high). The responses, in the order in which they are decided:

.. list-table::
   :header-rows: 1
   :widths: 42 28 30

   * - transfer
     - response
     - ABORTED
   * - IDLE or BUSY
     - OKAY, no wait state
     - unchanged
   * - ``ahb_hsize`` other than 2 (word), or ``ahb_haddr[1:0]`` not 0
     - ERROR
     - unchanged
   * - address outside 0x0000-0x43FF, 0x8000-0x803F and 0xFFFC
     - ERROR
     - unchanged
   * - SLAVE_STATUS (0xFFFC)
     - OKAY, no wait state
     - cleared by a write with bit 1 set
   * - core side (0x0000-0x43FF or 0x8000-0x803F) in the settle window
       after a fabric reset (`Resets`_)
     - wait states, then as in the rows below
     - as below
   * - core side while it is not ready
     - ERROR
     - set
   * - core side, performed
     - OKAY after wait states
     - unchanged
   * - core side, refused (`Address map`_, `Core registers`_)
     - ERROR after wait states
     - unchanged
   * - core side, waiting when the core domain enters reset
     - ERROR
     - set

No write is posted. Every transfer to the core side holds ``ahb_hreadyout``
low until the core side has performed or refused it, so an OKAY always means
that the write is done or the read data is valid. ``ahb_hrdata`` is valid only
in the last cycle of an OKAY read. The testbench must not check it in any
other cycle.

The number of wait states depends on the clock crossing and on the datapath's
use of the memory port. At 80 and 50 MHz a core-side transfer has at most the
wait states below. The first cycle of an ERROR response is not counted, nor a
wait in the settle window after a fabric reset.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - transfer
     - wait states, at most
   * - core register, state write, or refused write
     - 10
   * - matrix write
     - 11
   * - matrix or ring read
     - 12
   * - noise write
     - 15
   * - noise read
     - 17
   * - state read
     - 21
   * - state read of a mode that the engine holds
     - 79 (81 with 5 multipliers)

The bounds are worked out from the design and allow each synchronizer on the
way to resolve one clock late. With the memory port free, the clock crossing
and the core's handling give at most 8 wait states for a register access or a
write and 10 for a read, and late synchronizers add up to 2. A memory access
then waits in the core for a cycle that the datapath leaves free on its port,
at most 1 core cycle on a matrix memory or the ring, 8 on the noise memory and
14 on the state memory's read port, where the engine reads a mode's noise
model and prefetches its state. A state read of a held mode waits for the rest
of the hold, which lasts 108 core cycles, and with 5 multipliers for 2 more
cycles of the next mode's prefetch.

Address map
-----------

All addresses are byte addresses on ``ahb_haddr[15:0]``, and every location is
one 32-bit word.

.. list-table::
   :header-rows: 1
   :widths: 20 18 31 31

   * - addresses
     - target
     - read
     - write
   * - 0x0000-0x2FFF
     - ``u_mat0`` to ``u_mat5``, 0x800 bytes each
     - always
     - refused while the word's geometry set is in use
   * - 0x3000-0x37FF
     - ``u_state_ram``
     - waits while the engine holds the word's mode
     - refused while ENABLE is 1 or any frame is in flight
   * - 0x3800-0x3FFF
     - ``u_noise_ram``
     - always
     - refused while the word's noise bank is in use
   * - 0x4000-0x43FF
     - ``u_ring_ram``
     - always
     - always refused
   * - 0x8000-0x803F
     - core registers
     - see `Core registers`_
     - see `Core registers`_
   * - 0xFFFC
     - SLAVE_STATUS
     - always
     - always

Word w of a memory lies at its base address plus 4w. In the matrix memories
the word's geometry set is w div 128. In the state memory the word's mode is w
div 16, and words of modes 12 and above are never held. In the noise memory
words 0-143 are bank 0, 144-287 bank 1 and 288-431 bank 2, and words 432-511
belong to no bank and can always be written. The memories are not reset.
Their contents are undefined after power-up and survive both resets.

Core registers
--------------

The core registers lie in the core domain at 0x8000 plus the offset below. A
write to a read-only register, and any access to an offset not listed, is
refused. Every field not listed reads 0 and ignores writes. Counters are 16
bits wide and clear on a core reset and on nothing else. The fields of FRAMES
wrap, so that firmware can take their differences. The fields of ERRORS
hold at 0xFFFF once they reach it (release 1.3). In release 1.2 they wrap
like the fields of FRAMES, so that a burst of 65,536 framing errors reads
as none.

.. list-table::
   :header-rows: 1
   :widths: 8 13 7 13 7 7 45

   * - offset
     - register
     - bits
     - field
     - access
     - reset
     - function
   * - 0x00
     - CTRL
     - 0
     - ENABLE
     - rw
     - 0
     - frames may begin
   * - 0x04
     - SELECT
     - 1:0
     - GEOM
     - rw
     - 0
     - geometry set for the next frame
   * -
     -
     - 5:4
     - BANK
     - rw
     - 0
     - noise bank for the next frame (0 to 2). A write with BANK = 3 is
       refused and changes neither field.
   * - 0x08
     - SEED_CLEAR
     - 11:0
     - CLEAR
     - wo
     -
     - a 1 in bit m clears mode m's seeded flag. Reads 0.
   * - 0x0C
     - STATUS
     - 11:0
     - SEEDED
     - ro
     - 0
     - seeded flag of each mode
   * -
     -
     - 17:16
     - LAST_GEOM
     - ro
     - 0
     - geometry set of the last frame begun
   * -
     -
     - 21:20
     - LAST_BANK
     - ro
     - 0
     - noise bank of the last frame begun
   * -
     -
     - 24
     - IN_FLIGHT
     - ro
     - 0
     - at least one frame is in flight
   * - 0x10
     - IN_USE
     - 3:0
     - GEOM_USE
     - ro
     - 0
     - geometry sets in use, one bit each
   * -
     -
     - 10:8
     - BANK_USE
     - ro
     - 0
     - noise banks in use, one bit each
   * - 0x14
     - FRAMES
     - 15:0
     - ACCEPTED
     - ro
     - 0
     - well-framed frames taken, counted at beat 31
   * -
     -
     - 31:16
     - DELIVERED
     - ro
     - 0
     - estimate frames completed, counted at the ``est_last`` handshake
   * - 0x18
     - ERRORS
     - 15:0
     - DROPPED
     - ro
     - 0
     - estimate frames dropped, held at 0xFFFF
   * -
     -
     - 31:16
     - FRAMING
     - ro
     - 0
     - frames discarded for a framing error, held at 0xFFFF
   * - 0x1C
     - VERSION
     - 31:0
     - VERSION
     - ro
     -
     - constant 0x00E4_0002 (0x00E4_0001 in release 1.2)

SLAVE_STATUS lies in the fabric domain and is answered without the core.

=====  ==========  ======  ===================================================
bit    field       access  function
=====  ==========  ======  ===================================================
0      CORE_READY  ro      the core side is out of reset and takes transfers
1      ABORTED     w1c     a transfer was answered ERROR because the core side
                           was not ready or a core reset discarded it
=====  ==========  ======  ===================================================

CORE_READY is 0 during a fabric reset and its settle window, and from cycle 4
after ``core_rst_n`` falls until the core side is ready again, with cycles
counted as under `Resets`_. A read of SLAVE_STATUS returns CORE_READY as it
stands in the read's cycle, and ABORTED as the transfers ahead of the read
left it, a clearing write in the cycle before included. ABORTED is cleared
by a fabric reset and by the host only.

Configuration sets and swaps
============================

A geometry set is in use while it is SELECT.GEOM and ENABLE is 1, or while any
frame in flight captured it. A frame releases its set after the projection's
last matrix read of it. A noise bank is in use in the same way with
SELECT.BANK, and a frame releases it after the engine's last noise read of
it. A frame still counts as in flight, for the state memory and STATUS, until
its mode 11 is written back.

In normal operation the host loads a set and a bank that are not in use,
writes SELECT, and the next frame to begin takes them. The frame in progress
keeps what it captured, so a swap never mixes two configurations in one
frame. The old set and bank stay in use until the last frame that captured
them has made its last read of them, and then IN_USE shows them free.

A set or bank becomes in use only in the cycle in which a host write to CTRL
or SELECT is performed, because a frame begins only with ENABLE at 1 and then
captures a set and bank that are already in use. IN_USE bits otherwise only
clear. A write to a set or bank that IN_USE last showed free is therefore
never refused unless the host has since written CTRL or SELECT.

Memory layouts
==============

Measurement matrix
------------------

The projection forms z[r] = sum of H[g][r][k] p[k] over the 64 samples p[k]
of a frame, for the 24 rows r of geometry set g. Row 2m is the in-phase row
and row 2m+1 the quadrature row of mode m. Each word holds two signed 16-bit
coefficients. Coefficient H[g][r][k] lies in memory n (``u_mat0`` to
``u_mat5``) at word w, as follows:

=============  ===============================================================
quantity       value
=============  ===============================================================
pass p         r div 4
lane j         r mod 4
cycle t        64p + k
memory n       t mod 3 for j = 0 or 1, 3 + t mod 3 for j = 2 or 3
word w         128g + t div 3
bits           15:0 for j even, 31:16 for j odd
address        0x800n + 4w
=============  ===============================================================

Even modes therefore lie in ``u_mat0`` to ``u_mat2`` and odd modes in
``u_mat3`` to ``u_mat5``. Every word of every matrix memory belongs to one
set.

Noise models
------------

Bank b holds the noise model of mode m at word 144b + 12m + i. Each value is
24 bits wide in bits 23:0 of its word, and bits 31:24 are ignored.

=====  =================================================
i      value
=====  =================================================
0-3    process noise Q, diagonal (I, Q, omega, gamma)
4-6    measurement noise R (RII, RIQ, RQQ)
7-10   initial covariance P0, diagonal
11     unused, never read by the tracker
=====  =================================================

State
-----

Mode m's state lies at word 16m + i, each value 24 bits wide. Write-backs are
sign-extended to 32 bits. A host write stores its 32 bits as written. The
engine reads bits 23:0 only. Words 14 and 15 of each mode and words 192-511
are never read or written by the tracker.

======  ===========================================
i       value
======  ===========================================
0, 1    xI, xQ
2       omega
3       gamma
4-13    P00, P01, P02, P03, P11, P12, P13, P22,
        P23, P33
======  ===========================================

Each mode has a seeded flag (STATUS.SEEDED). A mode whose flag is clear
starts its next frame from zero state and P = diag(P0) of that frame's bank,
and ignores the state memory. Every write-back sets the flag. Core reset and
SEED_CLEAR clear it. The host cannot set a flag, so state that the host writes
is used only for a mode that is already seeded.

Frame ring
----------

``u_ring_ram`` holds 8 frames of 32 words, each word a ``probe_data`` beat as
received, in the slot order given under `Ring slots`_.

Where requests meet
===================

The host and the datapath share the memories, and the host's register writes
act on a running frame flow. The table gives the outcome wherever two
requests can meet on one address or resource. Where it says that the order is
free, either outcome is correct and the testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - host and datapath on one memory port in one cycle
     - The datapath goes first and the host access waits for a cycle that
       the datapath leaves free. On the ring only the projection's reads go
       first, and a probe write waits in the write buffer for the host read.
       Neither is lost.
   * - host write to a matrix word or noise word whose set or bank is in use
     - Refused with ERROR, nothing written. The check is made in the core
       cycle in which the write is performed. A frame that begins in the same
       cycle does not refuse it, and the write lands before any read by that
       frame.
   * - host read of a matrix, noise or ring word that the datapath uses
     - Performed. It returns the word as it is in the memory in that cycle.
   * - SELECT written while a frame is arriving or in flight
     - Frames already begun keep their set and bank. A frame whose first beat
       is taken in the core cycle in which the write is performed captures
       the old values. At the ports, a frame whose first beat is taken after
       the write's OKAY captures the new values, one taken before the write's
       address phase the old ones, and for one in between the order is free.
       STATUS.LAST_GEOM and STATUS.LAST_BANK show which.
   * - CTRL.ENABLE cleared while a frame is arriving
     - The frame completes. The same timing rule as for SELECT decides
       whether a frame beginning with the write still begins.
   * - host read of a state word of a mode the engine holds
     - The read waits until the mode's write-back has ended and returns the
       written-back value. A mode is held from the start of the engine's work
       on it to the end of its write-back. The order between a read and the
       start of a hold is free, so a read returns the value before or after
       that frame's update of the word, never anything else.
   * - host write to the state memory
     - Refused while ENABLE is 1 or STATUS.IN_FLIGHT is 1. After ENABLE has
       been written 0 and IN_FLIGHT reads 0, no frame can begin, so state
       writes are performed.
   * - SEED_CLEAR for a mode the engine holds
     - The write is answered OKAY at once. The clear is applied in the cycle
       after the mode's write-back ends, including when the write arrives in
       the last write-back cycle, so the mode ends unseeded. The frame in
       progress updates the mode from its old state, and STATUS.SEEDED shows
       the flag set until the write-back ends. For a mode not held the clear
       applies at once. In both cases the first frame whose hold of the mode
       begins after the clear starts it unseeded, and the order between the
       clear and the start of a hold is free.
   * - last estimate beat taken in the cycle in which a newer frame's mode 0
       reaches the output unit
     - The newer frame is dropped (`Stall and drop rule`_).
   * - ABORTED set in the cycle in which a write to SLAVE_STATUS clears it
     - ABORTED stays set.

Resets
======

The two resets are independent, may overlap in any way, and each must be held
low for at least 200 ns (10 ``fabric_clk`` cycles, 16 ``core_clk`` cycles)
while both clocks run. Tracker specification, section Minimum reset length,
derives this length from the synchronizers and handshakes that a reset must
clear. No port takes a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * -
     - core reset alone (``core_rst_n``)
     - fabric reset alone (``fabric_rst_n``)
   * - cleared
     - every core register, counter and seeded flag, the selected set and
       bank, frames arriving and in flight, the ring slot order, the
       projection, the engine, the output unit, and both halves of both clock
       crossings (the fabric halves through their copy of the reset)
     - the AHB slave (ABORTED included), both halves of both clock crossings,
       and any host access in the core that has not yet been performed
   * - kept
     - the memories, and the AHB slave with SLAVE_STATUS.ABORTED
     - the memories and the whole datapath, which keeps running undisturbed
   * - ports during reset
     - ``probe_ready`` and ``est_valid`` fall with the reset's assertion and
       stay low. The slave answers every core-side transfer with ERROR and
       sets ABORTED. A transfer that was waiting for the core side is
       answered ERROR and sets ABORTED.
     - ``ahb_hreadyout`` is high, ``ahb_hresp`` low, and no transfer is taken.
       The probe and estimate ports are unaffected.
   * - after the reset
     - ``probe_ready`` stays low until the host writes ENABLE, and the next
       beat taken is beat 0 of a frame. CORE_READY rises and core-side
       transfers are performed again as described below.
     - The slave takes a transfer in cycle 1 after ``fabric_rst_n`` rises.
       It answers SLAVE_STATUS and local ERRORs at once, and holds a
       core-side transfer with ``ahb_hreadyout`` low until the core side is
       known (the settle window), then performs it or answers ERROR as
       above.

Cycles after a reset edge are counted on ``fabric_clk``, and cycle n ends at
the nth rising edge of ``fabric_clk`` after the reset edge. A transfer lies in
the cycle whose edge samples its address phase. The settle window after a
fabric reset ends by the end of cycle 8 after ``fabric_rst_n`` rises, and
CORE_READY rises by the end of cycle 8 after the later of the two resets
rises. A core-side transfer in cycle 1 after ``core_rst_n`` rises is answered
ERROR. If it also lies in the settle window of a fabric reset, the settle
window's rule decides instead.

A transfer interrupted by either reset may or may not have been performed.
After a core reset a register write is lost with the rest of the register
state, but a memory write that was performed before the reset stays. After a
fabric reset the host sees no response at all. Frames and estimates that a
core reset cuts are lost: the estimate receiver must discard a frame that
ends without ``est_last``, and a probe source that continues a frame after the
reset will meet a framing error, from which the tracker recovers at the next
``probe_last``.
