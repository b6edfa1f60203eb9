============
Verification
============

The top-level testbench, ``ekf_tracker_tb`` in ``tb/ekf_tracker_tb.sv``, holds
one instance of ``ekf_tracker`` named ``dut`` and reaches it through its ports
only. It was written from the Tracker ports and registers document and the
model's generated cases, without reference to the RTL. Expected estimates,
register values, state memory words and memory images come from
``tests/cases/``, which the reference model writes. Constants of the address map live in
``tb/ekf_tracker_tb_pkg.sv``.

Every run builds and starts the same way. ``core_clk`` runs at the period
given by ``+period_ns`` (12.5 ns in sign-off) and ``fabric_clk`` at 20 ns,
started 3 ns late so that no edge of one clock meets an edge of the other.
Both resets are low from time zero. The bench drives every input 1 ns after
the clock edge of its domain and samples every output at the falling edge.
A run is chosen with ``+test=NAME`` and ends with the line ``BENCH PASS`` or
``BENCH FAIL``. Every run has a watchdog, so a hung design fails the run
instead of stalling it, and every wait inside the bench has its own bound.

Bench structure
===============

The bench consists of four agents and a scoreboard.

AHB-Lite master
  Runs a list of transfers back to back, each address phase in the previous
  data phase. It issues NONSEQ, SEQ, IDLE and BUSY transfers, transfers to a
  second slave on the bus whose wait states hold ``ahb_hready`` low while this
  slave is selected, and on an ERROR either keeps the next transfer or cancels
  it with an IDLE in the response's second cycle. A fabric reset ends the list
  and leaves the unfinished transfers without a response, as a real master's
  reset does.

Probe source
  Offers the beats of a case's frame groups, with optional gaps, and the
  bench's own malformed frames (``probe_last`` early, or missing on beat 31).
  Frames can be sent as fast as they are taken or one every 400 cycles. Long
  streams of discarded frames go back to back, one-beat frames in
  framing_hold and frames of 1 to 31 beats in ring_read.

Estimate receiver
  Holds ``est_ready`` high, random (30% low) or low.

Scoreboard
  Holds one expectation for every frame whose beat 31 was taken with
  ``probe_last``. Each delivered frame is compared with the model's estimates
  for that frame, in order. An expectation marked as droppable may be
  skipped, and each skip counts as a drop.

Checks made in every run
========================

The following checks run all the time, independent of the run's own steps.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - port
     - check
   * - estimates
     - Each delivered frame equals the model's frame bit for bit (all 12
       modes unless the run masks some). ``est_last`` is high on the 12th beat
       and on no other. A beat on offer never changes and ``est_valid`` never
       falls before it is taken. No estimate is offered while no frame is
       outstanding. Every frame whose delivery ``est_ready`` did not hold
       back is delivered within 800 cycles of its beat 31.
   * - probes
     - A full write buffer takes a beat every other cycle, so any beat may
       wait 2 cycles. A beat waits longer only at beat 0 while ENABLE is
       clear or eight frames may still hold ring slots, and at beat 31. In a
       stream paced at 400 cycles, beat 31 waits no longer than 2 cycles
       when the previous beat 31 was not held. Dropped beats after a missing
       ``probe_last`` and the one-beat frames of framing_hold never wait
       longer. In the streams of discarded frames of ring_read, where each
       waiting host read of the ring keeps the buffer full, any beat may
       wait up to 16 cycles, and beat 0 without limit while ENABLE is
       clear.
   * - core reset
     - ``probe_ready`` and ``est_valid`` are low at every sample while
       ``core_rst_n`` is low.
   * - AHB-Lite
     - Every ERROR response has exactly two cycles, the first with
       ``ahb_hreadyout`` low. Every IDLE and BUSY gets a zero-wait OKAY.
       During a fabric reset ``ahb_hreadyout`` is high and ``ahb_hresp`` low.
       No transfer waits more than 3000 cycles.
   * - counters
     - At every idle point each field of FRAMES equals the bench's own
       count modulo 65,536, each field of ERRORS equals the bench's own
       count held at 0xFFFF, and ERRORS.DROPPED equals the number of
       accepted frames never delivered.
   * - all outputs
     - No control output is unknown once the resets have acted (this matters
       in the four-state simulator and on netlists).

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - plusargs
     - case
     - steps and checks
   * - ``+test=nominal``
     - nominal, extremes
     - Register reset values, configuration load and read-back, a first
       frame held off until ENABLE is written, 6 frames paced at 400 cycles,
       14 back to back with gaps, ENABLE cleared during the last frame (which
       completes), STATUS, FRAMES and ERRORS against the model, IN_USE, a beat
       held off with ENABLE clear, the last eight frames in their ring slots,
       and all 168 state words of the 12 modes against the model. Then the
       extremes case from a SEED_CLEAR of every mode: set 1 and bank 1
       loaded, 12 frames back to back, STATUS and the whole state memory
       against the model.
   * - ``+test=stall``
     - nominal
     - Four frames back to back with random ``est_ready``. Then ``est_ready``
       low for ten frames paced at 400 cycles: the first is delivered whole
       when ``est_ready`` rises, the other nine are dropped, ERRORS.DROPPED
       reads 9, and the frames after meet the 800-cycle limit. Then
       ``est_ready`` falls after the fifth beat of a frame and stays low past
       the next frame's estimates: the first frame completes unchanged, the
       second is dropped whole, and ERRORS.DROPPED reads 10.
   * - ``+test=config``
     - swap
     - Frames 0 to 4 on set 0 and bank 0. SELECT is written while frame 5
       arrives, so frame 5 keeps set 0 and bank 0 and frame 6 takes set 1 and
       bank 1. STATUS shows the new set once frame 6 has begun. The host then
       writes set 0 and bank 0 in every matrix memory and the noise memory
       until each write lands, reading IN_USE before and after each write.
       Every frame equals the model's. IN_USE follows SELECT and ENABLE, and a
       SELECT write with BANK 3 is refused and changes nothing.
   * - ``+test=responses``
     - none
     - Every response kind: IDLE and BUSY, unselected transfers, HREADY held
       low by another slave, every HSIZE other than a word, unaligned and
       unmapped addresses, unlisted register offsets, read-only registers,
       register fields that read 0, BANK 3, the memories with nothing in use,
       writes refused while a set or bank is selected and enabled, state
       writes refused with ENABLE set, the ring, errors inside back-to-back
       sequences with and without cancel, SLAVE_STATUS without wait states,
       ERROR and ABORTED while the core is in reset, and ABORTED cleared by the
       host and by a fabric reset. Then ABORTED set three times by a VERSION
       read in a core reset, each time followed by a write to SLAVE_STATUS
       with the SLAVE_STATUS read in the next address phase (0x2 reads 0x1,
       0xFFFF_FFFD reads 0x3, 0xFFFF_FFFF reads 0x1) or with an IDLE
       transfer before the read (0x2 reads 0x1), every one a zero-wait OKAY.
   * - ``+test=framing``
     - framing
     - The case's two framing errors and four of the bench's own (``probe_last``
       on beat 0, beat 30 with gaps, beat 31 missing with one and with eight
       dropped beats), ENABLE cleared during dropped beats, which are still
       taken, the next frame held off until ENABLE, FRAMES and ERRORS.FRAMING,
       and a discarded frame that sets LAST_GEOM and LAST_BANK, releases them
       and leaves its beats in its ring slot.
   * - ``+test=framing_hold``
     - nominal
     - 65,540 beats with ``probe_last``, one a cycle, each a frame discarded
       at its beat 0: FRAMING reads 0xFFFF and FRAMES reads 0. A core reset
       clears ERRORS. Then 65,534 such beats, one more and one more, with
       FRAMING read after each (0xFFFE, 0xFFFF, 0xFFFF). A frame with
       ``probe_last`` on beat 30, a frame without it on beat 31, a refused
       write to ERRORS and a fabric reset leave FRAMING at 0xFFFF. The 20
       nominal frames follow from an unseeded start, with ``est_ready`` low
       so that frames 15 and 16 are dropped, and ERRORS reads 0xFFFF_0002.
       STATUS and the whole state memory against the model at the end.
   * - ``+test=ring_read``
     - nominal
     - A 31-beat discarded frame fills ring slot 0. Then four streams of
       discarded frames offered back to back: one-beat frames and short
       frames (``probe_last`` on beats 1 to 30), each first with the
       projection idle and then while frame 0 or 1 is projected. During a
       stream the host reads two ring words and a noise word in turn, once
       with the projection idle and until the projection's 384 cycles are
       over beside it. A write that clears ENABLE then ends the stream, and
       only the rest of the frame in progress may be taken after it. Each
       read must return its word, and the write must be answered, within
       64 fabric wait states while the stream still runs. A stream stops by
       itself after 2,000 beats, so a read held until then is answered and
       fails. FRAMES and ERRORS, slot 0 after the short frames, and at the
       end the ring (frames 0 and 1 and the last stream's beats), frames 2
       to 4 and the state memory against the model.
   * - ``+test=reset_core``
     - reseed
     - The case's core reset between frames 7 and 8. Then 12 core resets at
       instants from 40 to 535 cycles after a frame's beat 31, across the
       engine's updates and write-backs, each with host reads waiting: the
       cut reads are answered ERROR, ABORTED is set, the registers are cleared
       and the next frames equal the model's from an unseeded start. A write
       and a read in the first fabric cycle after ``core_rst_n`` rises are
       answered ERROR, CORE_READY is high within 9 cycles, and ``probe_ready``
       stays low until ENABLE. A reset inside a frame's beats, the rest of
       that frame as a framing error, six frames back to back after it, and
       the first frame after the reset in ring slot 0.
   * - ``+test=reset_fabric``
     - nominal
     - Twenty frames paced at 400 cycles while fabric resets cut reads and
       writes in every cycle of their round trip and four cycles beyond. In
       the first cycle after each reset a core-side read (held, then
       performed), SLAVE_STATUS (no wait state) or an unmapped address (local
       ERROR), then a write and two reads that return their own addresses'
       data. Every estimate equals the model's and the core registers are
       unchanged.
   * - ``+test=reset_min``
     - nominal
     - Both resets for 200 ns at power-up. Then 200 ns resets of five kinds
       (core alone, fabric alone, both at once, core first, fabric first),
       each started in every cycle of a transfer's round trip and two beyond,
       followed by a write and two reads from the first fabric cycle after.
       Register reset values after each core reset, memory contents kept, and
       three frames from an unseeded start at the end.
   * - ``+test=state_access``
     - nominal
     - State writes and reads with ENABLE clear. Reads of one mode's state
       during each of eight frames: each returns the model's word as it was
       before or after that frame's update, and a read that waited for the
       engine returns the update. The mode's 14 words read before and after
       each frame equal the model's. State writes refused while a frame is in flight
       with ENABLE clear, checked against STATUS.IN_FLIGHT before and after
       each write. A SEED_CLEAR of mode 4 at seven instants 12 cycles apart
       around the start of the engine's hold of that mode, found from the
       reads that waited for it.
   * - ``+test=workload``
     - workload
     - The sustained workload. 24 frames back to back, 12 frames paced at 400
       cycles from an unseeded restart, and the 24 frames back to back again.
       Prints the two figures below. Set 2 and bank 2 are then shown free in
       IN_USE and take writes once SELECT has moved off them.

Review cases
============

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - case
     - run
     - how it is checked
   * - R1
     - reset_core
     - Core resets at 12 instants 45 cycles apart, over the part of a frame
       in which the engine updates and writes back its 12 modes, then frames
       that must equal the model's from an unseeded start.
   * - R2
     - config
     - Swap with frames in the projection and the engine. Writes to the old
       set and bank are refused until IN_USE shows them free, and a write is
       never refused once IN_USE has shown the set free. The first write that
       lands changes a word that every frame reads, so any frame that read the
       old set after its release would differ from the model.
   * - R3
     - reset_fabric
     - Fabric reset asserted in every cycle of a read's round trip. The first
       read after it returns its own address's data.
   * - R4
     - reset_core, reset_fabric, reset_min
     - A write and a read in the first fabric cycle after each reset, and
       ABORTED after a core reset cuts a waiting transfer.
   * - R5
     - stall
     - ``est_ready`` low for ten frames, then high.
   * - R9
     - state_access
     - Host reads of the state memory during frames. Every read, covariance
       words included, must return the model's word for that mode before or
       after the frame's update (before frame 0, the bench's own fill). The
       mode's 14 words read with no frame in flight before and after each
       frame must equal the model's. A read that waited more than 32 cycles
       longer than a quiet read is taken as held by the engine and must
       return the model's update.
   * - refusals
     - config, state_access
     - Writes to a set, bank or the state memory are refused exactly while
       IN_USE or STATUS.IN_FLIGHT shows them in use: a write after a read that
       showed them free must land, and a write before a read that shows them
       in use must be refused.
   * - latency guard
     - stall, reset_core, workload
     - Frames queued after a stall or a core reset, and frames offered as
       fast as they are taken, are delivered within 800 cycles of beat 31.
   * - fabric reset alone
     - reset_fabric
     - The estimates are undisturbed.
   * - seeded-flag clear
     - state_access
     - When the frame in progress still updated the mode from its old state
       (the clear came after its hold began), STATUS.SEEDED for the mode must
       be clear afterwards and the next frame must restart it: the bench
       sends frame 0's beats again and expects the model's frame 0 estimate
       for that mode.
   * - full ring
     - stall, reset_core, workload
     - The latency guard lets at most three frames hold ring slots, so the
       ring cannot be filled from the ports. Frames offered as fast as they
       are taken check instead that beat 0 never waits for a slot.
   * - drop rule
     - stall
     - The frame on offer is delivered whole and unchanged, and the newer
       frames are dropped whole.

Figures
=======

The workload run prints two figures in the form ``FIGURE name N``.

``frame_cycles`` is the mean number of core cycles between the last
estimate beats of consecutive frames, over the 19 intervals after the first
four frames of a stream of 24 frames offered as fast as they are taken, with
``est_ready`` high. The limit is 400.

``latency_cycles`` is the largest number of core cycles from a frame's beat
31 handshake to its last estimate handshake, over 12 frames offered one every
400 cycles. The limit is 800.

The run also prints ``busy_from_ns`` and ``busy_to_ns``, the window of the
frame streams, which excludes the configuration load. The datapath is busy
for most of that window, so it is the one to take for power.

Results
=======

Every run passes on the RTL of commit 86964cf, release 1.5's, in Verilator
5.046 and in the four-state simulator, both from an unknown start and from
random start state 3 (``make sim-bench``, and again with ``SIM_RANDOM=3``).
Sign-off's gate simulation in signoff-18 passed every run on release 1.5's
synthesized netlist (release 1.4's with the ECO's change) and on its final
netlist, from three random starts and from all ones.

The table gives the bench as sign-off builds it in Verilator 5.046, on one
thread, with ``+verilator+seed+1``, on the RTL of f7b55c7. Wall time is
Verilator's own figure, the median of three passes over the twelve runs one
after another, on a machine shared with layout runs. The responses row is
that of signoff-18's bench on the RTL of 86964cf, one pass, since the run
gained its SLAVE_STATUS steps after a clear.

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 18 36

   * - run
     - simulated
     - wall time
     - frames compared
     - notes
   * - nominal
     - 654 us
     - 1.3 s
     - 32
     - 20 nominal and 12 extremes frames, largest latency 751 cycles
   * - stall
     - 300 us
     - 0.5 s
     - 10
     - 10 frames dropped, as expected
   * - config
     - 448 us
     - 0.7 s
     - 12
     - 8 writes to the old set and bank refused before release
   * - responses
     - 39 us
     - 0.1 s
     - 0
     - 229 transfers
   * - framing
     - 204 us
     - 0.3 s
     - 3
     - 6 framing errors
   * - framing_hold
     - 1,974 us
     - 2.5 s
     - 18
     - 131,078 framing errors, 2 frames dropped
   * - ring_read
     - 290 us
     - 0.4 s
     - 5
     - transfers beside the streams at most 13 wait states, beats held
       at most 3 cycles
   * - reset_core
     - 455 us
     - 0.8 s
     - 33
     - 16 core resets
   * - reset_fabric
     - 293 us
     - 0.6 s
     - 20
     - 24 fabric resets, core-side read 8 wait states
   * - reset_min
     - 303 us
     - 0.6 s
     - 3
     - 55 reset cases of 200 ns
   * - state_access
     - 524 us
     - 1.0 s
     - 29
     - 8 reads held, 4 of 7 clears after the hold began
   * - workload
     - 480 us
     - 0.9 s
     - 60
     - figures below

The twelve runs take about 10 s together (9.9 s to 10.0 s in the three
passes), against the 40 s that sign-off allows, and framing_hold takes a
quarter of that. The workload run gives ``frame_cycles`` 384 and
``latency_cycles`` 569, against limits of 400 and 800. The largest latency
seen in any run is 752 cycles, in config and workload, where frames are
offered as fast as they are taken.

Every check was seen to fail once. The early RTL failed the estimate,
latency, probe wait and state-read checks. On the RTL of commit e6634d9,
whose error counts wrap, framing_hold read ERRORS 0x0004_0000 after 65,540
framing errors. On the RTL of commit df4c7df, where a host read of the ring
could not get a cycle while the write buffer stayed full, ring_read failed
with 8 errors: the first read of each stream waited 1,193 to 1,350 fabric
cycles and was answered only once the stream had stopped. On the RTL of
commit 43eeb13, release 1.4's, the responses run failed with two errors:
the SLAVE_STATUS reads right behind the writes of 0x2 and 0xFFFF_FFFF that
clear ABORTED returned 0x3. Copies of the bench with a fault forced onto
one port failed as follows:

======================================  ==========  ===================================
fault                                   run         first failure
======================================  ==========  ===================================
``ahb_hresp`` stuck low                 responses   HSIZE 0 write answered OKAY
``ahb_hreadyout`` high with HRESP       responses   one-cycle ERROR response
``ahb_hrdata`` bit 3 flipped            responses   CTRL reads 0x00000008
``probe_ready`` low 3 cycles in 211     nominal     beat 14 waited 3 cycles
``est_last`` stuck low                  nominal     est_last is 0 on beat 11
``est_data`` bit 0 flipped at times     nominal     frame 3 mode 2 differs
``est_valid`` low one cycle in 3        stall       est_valid fell before taken
======================================  ==========  ===================================

The state checks were seen to fail on bad input as well. A copy of the
cases with one covariance word of the nominal case changed (mode 4, word 9,
after frame 2) failed state_access at the read after that frame and at a
read during it. RTL copies outside the repository with single faults gave:

==============================================================  ==========  ==================================
fault                                                           run         first failure
==============================================================  ==========  ==================================
lane 2 of the engine never saturates                            nominal     extremes frame 0, mode 10
bit 2 of the divisor taken as 0 in the reciprocal's third       nominal     extremes frame 0, mode 1
compare of each step
==============================================================  ==========  ==================================

Sign-off's bench, coverage and mutant checks ran in signoff-18 on the RTL,
bench and cases of commit 7049027, release 1.5's. The bench check passed
all twelve runs. Coverage reached 98.7% of the RTL's lines (768 of 778) and
97.9% of its branches (371 of 379), against limits of 90%. The mutant check
caught 27 of 30 mutants over all modules and 18 of 20 in control logic
(limits 85% and 70%). On the RTL of f7b55c7 (release 1.4's bench, signoff-16
and before) the same draw gave 27 of 30 and 19 of 20.

Two mutants of that draw need data and are caught by the extremes case in
the nominal run: a saturating result in lane 2 of the engine (S11 of modes
6 and 10) and a reciprocal divisor with bit 2 set at which a compare meets
its partial remainder (aimed at in modes 1, 4, 6 and 8, of which 1, 4 and 8
change their first estimate). The five survivors are described below.
The draw depends on each expression's text, so the same mutants will be
drawn again until the RTL around them changes.

Survivors that the ports cannot show
------------------------------------

The five survivors below change nothing that can be seen at the ports with
inputs that keep to the interface rules. With each of them in place all
twelve runs pass, as the mutant check above found.

``proj_busy`` stuck at 1 in the latency guard of ``probe_in``
  The guard reads ``proj_busy`` only while ``proj_cycles_left`` is zero,
  and that count is zero whenever ``proj_busy`` is low, so the fault
  changes no output. Sign-off's proof showed that in signoff-16 and in
  trial r1, whose RTL is release 1.5's, and the mutant was replaced there.
  In signoff-18, on the same RTL, the proof did not show it within
  sign-off's time, so the mutant stands as a survivor; the outcome of that
  proof varies between runs of the same RTL. No test can catch it.

Noise memory chip select stuck active
  This is functionally equivalent. With ``csb0`` held low, the macro
  performs a read of its registered address in every cycle without a
  request, because ``web0_q`` returns to read whenever ``en0`` is low. A
  write still happens only in its own cycle. The engine's noise loads and
  the host's reads through ``mem_host`` take ``rdata0`` only in the cycle in
  which their own read arrives (three cycles after the request), and in that
  cycle the capture flop holds the read of their own address, as it does
  without the fault. The extra
  reads change only the capture flop between requests, and cost power. The
  fault also breaks the rule that every chip select is inactive while
  ``scan_mode`` is high, which no run checks because ``scan_mode`` stays
  low.

Ring slot freed early in ``probe_in``
  The inverted condition clears the busy flag of every slot except the one
  being freed, so a slot is marked free from the cycle after its first beat.
  The busy flags are read only at the first beat of a frame, for the slot
  that the frame will be written to. That slot was last used eight good
  frames earlier. The latency guard takes beat 31 only when no complete
  frame is waiting and the projection is idle or within 192 cycles of its
  end, so when a frame begins at most two earlier frames still hold slots.
  The slot being written next is therefore always free, with or without
  the fault, and ``probe_ready`` cannot differ. A check would need a full
  ring, which the ports cannot produce (see the full ring review case), so
  none was added.

Load gate clock inverted
  The mutant feeds one value's load gate (``value[11]``) an inverted
  clock. The gate then opens on the falling edge in the middle of the
  load slot instead of the rising edge at its end. The value loaded is
  the same, because its source settles after the rising edge that starts
  the slot and holds until the next one, and the place is read only in
  later slots. No simulation without cell delays can show it. Timing
  would: the load then has half a cycle, and the value's source paths
  take up to 11 ns at ss. No check was added, and it stays a survivor.

``scaled_valid`` in ``est_out`` without reset
  Without its reset the flag still loads ``cordic_done`` at every core
  clock edge, also during a core reset, and ``cordic_done`` is reset. The
  flag is therefore 0 from the first core clock edge after the reset is
  asserted. Its only reader, ``formatted_valid``, is held in reset until
  the reset synchronizer releases the core two edges after ``core_rst_n``
  rises, so an estimate caught in the output unit's pipeline is gone before
  the reset ends. A stale estimate could appear only after a core reset
  shorter than one core cycle in a scan mode, where the synchronizer is
  bypassed. Such a pulse breaks the 200 ns minimum reset length, so no
  check was added. The reset_core run asserts 12 resets across the frames'
  estimates and passes with the fault in place.

Limits of the bench
===================

These are not checked, or are checked only in part:

- The state memory is compared with the model only in nominal (after the
  last frame of each case), framing_hold (after the last frame), ring_read
  (after frame 4) and state_access (one mode in each of eight frames).
  Other runs see the covariance words only through the estimates.
- The reciprocal's divisors are aimed only in the first update of four
  modes, and only at the third compare of a divider step. Other compares
  meet a remainder close to the divisor only by chance.
- A read counts as held only by its wait, so a hold shorter than 32 cycles
  would go unnoticed.
- Coincidences that cannot be placed from the ports are not aimed at: a
  newer frame's mode 0 in the cycle of the last beat's handshake, ABORTED
  set in the cycle of its clear, and a host write in the cycle in which a
  frame begins.
- FRAMES is not run to its wrap and DROPPED not to its hold at the ports.
  Each accepted frame adds at most one to either, and frames are accepted
  at most one every 384 cycles, so either would take over 25 million
  cycles. Only the host unit benches take them there (section Host path
  unit benches). On the netlists DROPPED's hold therefore rests on the
  equivalence checks, not on simulation, and coverage lists the hold arm
  of ``estimates_dropped_next`` in ``cfg_regs`` as missed.
- A discard of a frame and a release of its geometry set or noise bank (or
  a frame done) in the same cycle, with no frame beginning, is not aimed
  at. ring_read meets it once by the timing of its streams, so coverage
  counts the minus-two step of ``step_count`` in ``cfg_regs`` as reached,
  but all twelve runs still pass with that step changed to minus one (a
  copy of the RTL of f7b55c7). Only the unit bench ``tb_mem_host`` checks
  it, and it fails on that copy.
- The limit of 2 cycles on a probe beat holds in every run but ring_read
  only because those runs make no host read of the ring while beats
  arrive back to back. A waiting ring read holds back one write of the
  probe write buffer, so a beat can then wait longer, which the interface
  allows. ring_read saw 3 cycles and allows 16.
- Wait states are bounded only at 3,000 fabric cycles in every run and at
  64 in ring_read, not at the bounds for each kind of transfer in the
  Tracker ports and registers document (section Transfers and responses).
  In a copy of ring_read that printed each transfer, on the RTL of
  f7b55c7, the ring reads beside the streams waited at most 11 fabric
  cycles and the noise reads at most 13.
- ``ENGINE_MULTIPLIERS`` = 5 is not simulated, since the bench does not
  override parameters.
- The scan modes are not exercised (``scan_en`` and ``scan_mode`` stay low).
- ``probe_ready`` is not checked for independence from ``probe_valid`` and
  ``probe_last``.
- Latency is not checked for frames whose delivery was held back by
  ``est_ready``.

Running the bench
=================

The bench in ``tb/`` is kept as it was locked at release 1.2. Every change
since then, the runs framing_hold and ring_read among them, is in
``tb/ekf_tracker_tb.patch``, which ``make bench-src`` applies to a copy in
``build/bench/tb``. Sign-off, CI and ``make sim-bench`` run that copy, and
the patch must apply exactly.

Sign-off runs every entry of the run list in Verilator. To run one by hand
from the repository root after ``make bench-src``, with ``CELLS`` set to the
kit's ``sky130_fd_sc_hd/verilog`` folder::

    verilator --binary --timing -Wno-fatal -DFUNCTIONAL -DUNIT_DELAY= -Irtl \
      --top-module ekf_tracker_tb -Mdir build/tb/vl -o tb -j 4 \
      build/bench/tb/ekf_tracker_tb_pkg.sv build/bench/tb/ekf_tracker_tb.sv tb/sram_models.v rtl/*.v \
      $CELLS/primitives.v $CELLS/sky130_fd_sc_hd.v
    build/tb/vl/tb +test=nominal +period_ns=12.5

``+seed=N`` changes the bench's random choices (gaps, ``est_ready``, and the
value on ``ahb_hwdata`` outside write data phases). All twelve runs pass
with seeds 1 to 5 on the RTL of f7b55c7.

``make sim-bench`` runs every entry of the run list in the four-state
simulator and fails unless each run ends with ``BENCH PASS``.
``SIM_RANDOM=N`` starts the design from random state N, and ``SIM_WORK``
and ``SIM_THREADS`` set its folder and threads. On the RTL of f7b55c7 all
twelve runs passed both ways with one thread (random start 3), in 18 s from
an unknown start and 42 s from the random one. The simulator's command and
file list are given in ``tools/README.rst``.

Host path unit benches
======================

Four unit benches in ``tests/host`` hold parts of the host path to cases
that the top-level bench does not reach or cannot place. ``tests/host/run.sh``
builds and runs them in Verilator, and ``make test`` runs it (target
``ci-host``). Sign-off does not. Each bench prints its count of passed and
failed checks and fails on any failed check.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - bench
     - steps and checks
   * - ``tb_host_top``
     - The whole tracker through its AHB-Lite slave, with a random phase
       between the clocks: zero-wait responses, transfer sizes and
       alignment, unmapped addresses, registers (VERSION among them),
       memories, refusals, pipelined transfers, the settle window after a
       fabric reset, CORE_READY timing, and resets of either or both
       domains at every offset into a transfer, under a protocol monitor.
   * - ``tb_mem_host``
     - ``mem_host`` and ``cfg_regs`` with the wrapped memories: random
       datapath and host traffic, host reads of held modes, sets and banks
       in use, writes in the cycle in which a frame captures its set, and
       a discard with a release (and a frame done) in one cycle, which
       steps a frame count by minus two. DROPPED holds at 0xFFFF after
       65,541 drops while ACCEPTED wraps.
   * - ``tb_cdc_fifo``
     - Both clock-crossing FIFOs with the tracker's reset structure and a
       synchronizer model that resolves one cycle late at random, under
       resets of either domain: no item corrupted, lost, repeated or
       delivered from before a reset.
   * - ``tb_cfg_regs``
     - ``cfg_regs`` alone, with its event inputs held high for one count a
       cycle. FRAMES and ERRORS are read in turn, one in each cycle, and
       compared with reference counts (262,172 cycles). After 65,534,
       65,535, 65,536 and 65,540 drops DROPPED reads 0xFFFE, 0xFFFF, 0xFFFF
       and 0xFFFF, while ACCEPTED and DELIVERED, driven as often, wrap to 0
       and then 4. FRAMING is taken past its limit in the same way with
       DROPPED held. Each field counts while the other holds. Refused
       writes to FRAMES and ERRORS and writes to CTRL, SELECT and
       SEED_CLEAR leave both unchanged, and a core reset clears both.

On the RTL of f7b55c7 the four benches passed 6,773, 2,687, 8 and 27
checks, in 73 s with two build threads. On the RTL of e6634d9, whose
error counts wrap, ``tb_host_top`` failed 5 checks (VERSION),
``tb_mem_host`` 2 (DROPPED read 0x0005 after 65,541 drops, and VERSION)
and ``tb_cfg_regs`` 13, with the reference compare wrong in 32,782 of
262,172 cycles.

Faults put by hand into copies of ``cfg_regs`` of f7b55c7 show which bench
sees the holds. The top-level bench ran all twelve runs.

============================================  ===============  ===============  ================
fault                                         ``tb_cfg_regs``  ``tb_mem_host``  top-level bench
============================================  ===============  ===============  ================
DROPPED compared with 0xFFFE, not 0xFFFF      fails            fails            passes
DROPPED compared with 0x7FFF                  fails            fails            passes
DROPPED's held value with bit 0 cleared       fails            passes           passes
DROPPED's hold condition never true           fails            fails            passes
DROPPED's hold taken from FRAMING's count     fails            fails            framing_hold fails
FRAMING's hold taken from DROPPED's count     fails            passes           framing_hold fails
============================================  ===============  ===============  ================

The top-level bench sees only the two faults that tie one field's hold to
the other field's count. The other four faults in DROPPED's hold are caught
by the unit benches alone.

SRAM wrapper bench
==================

Each used macro clock pin is gated to the cycles in which its registered
chip select is low, and port 0 of the two-port state memory is also
clocked for every port 1 access (Specification, section Power). The unit
bench ``tests/sram/tb_sram.sv`` holds the wrappers to that. It runs the
four variants (512x32 with and without port 1, 256x32 with and without
port 1) against the SRAM model of the sign-off configuration and a
reference memory, with random enables, writes and reads on both ports,
port 1 reads of the word that port 0 has just written, and a scan shift.

================================================  ==============================
check, every cycle                                fails on
================================================  ==============================
every read returns the reference word, no X       a wrong or unknown word
an edge reaches a macro clock pin exactly when    an edge without a select, or a
its select is low (port 0 of a two-port macro:    select without an edge
either select)
a shift leaves the array unchanged                any write during shift
================================================  ==============================

``make test`` runs it (``tests/sram/run.sh``, target ``ci-sram``), about ten
seconds. It fails on each of four doctored copies of the 512x32 wrapper:
the gate enable taken from the unit's request instead of the registered
select, the two-port macro's port 0 gated on its own select alone, the
gate's test enable tied low (153 failures, all in the shift), and the scan
term dropped from the port 0 select (56 wrong reads after the shift).

Power breakdown
===============

``scripts/power_breakdown.py`` splits sign-off's workload power into the
configured macro power, the macros' Liberty part and the logic by unit
(runs/power-0.rst, runs/power-1.rst). It stops on any line of its inputs
that it cannot read, on an instance of the netlist without power, and on a
macro whose Liberty internal power is more than 2% from its clock pins'
energy at the clocked duty that the access monitor of ``tests/power``
counted on the same workload. On the layout of trial gate20, an access log
with every port count doubled made it stop with all nine macros 50% below
their expected clock power, and a gated netlist without an access log
made it stop as well. It is run by hand on a closing run's folder, not by
``make test``.

Project's own checks
====================

Besides sign-off, the project holds the design to checks of its own. ``make
signoff`` runs all nine after the sign-off command, and a failure of one
does not stop the others. ``make test``, the landing checks, runs five of
them, four on the placed design, together with the generated cases against
the model, sign-off's bench, coverage and mutant checks, the equivalence of
the placed netlist with release 1.4's RTL, from which the layout's base is
built, and sign-off's early checks on the placed DEF.

.. list-table::
   :header-rows: 1
   :widths: 18 44 22 16

   * - target
     - what it holds
     - bad inputs that must fail
     - ``make test``
   * - ``check-eco``
     - by proof, the registers whose next state differs between release
       1.5's synthesized netlist (``eco2/netlist.py`` on the base's) and
       the base's are exactly those of ``eco2/delta.txt``: bit 1 of the
       AHB read data
     - the base's netlist in place of the ECO's
     - yes
   * - ``check-floorplan``
     - the placed design against the floorplan targets (Floorplan)
     - 8 doctored DEFs in ``tests/cases/floorplan`` and a pending row for
       an item that passes
     - yes
   * - ``check-place``
     - the placed design in func: constraint gaps, placement legality and
       supply connection
     - 4 doctored copies (an unmatched constraint object, an unconstrained
       output, a cell off its site, an unplaced cell)
     - yes
   * - ``check-xprop``
     - no control output unknown after reset, on the RTL and the placed
       netlist (below)
     - 2 doctored copies
     - yes
   * - ``check-scan``
     - a known stream through every scan chain of the placed netlist
       (below)
     - 4 doctored netlists
     - no
   * - ``check-margins``
     - the worst setup slack of each clock after placement, tree and global
       route against its stage margin, by
       ``flow/tech/check_stage_margins.py`` of the reuse pack (Technology
       and flow, section Stage margins)
     - none
     - no
   * - ``check-rc``
     - the layer RC table's global-route and placement estimates of the
       1,000 worst endpoints against extraction of the routed design:
       arrivals, their launching clock and data parts on each timing's own
       worst path and on the extracted one, and the slack (Technology and
       flow, section Layer RC)
     - 15 doctored arrival files (late, scattered, missing, unparsed, too
       few, no start or clock column, a clock value that is no number,
       cancelling clock and data shifts in each timing's own paths and in
       the extracted ones, a slack 0.2 ns high, an extracted path left out
       or from another start) and the extracted file against itself
     - no
   * - ``check-views``
     - the hand-off views against the layout they came from: the abstract
       against the finished DEF, and each corner's timing view against flat
       timing of the routed design within 2%
     - 9 doctored copies of the views
     - no
   * - ``check-test-enable``
     - ``scan_en`` timed, setup and hold, into the test enable of every
       scan register and clock gate in a test mode at both corners, by the
       constraints and by their hand-off copies
     - 9 doctored cases (4 copies of the constraints, 4 of the placed
       database, and a timer that prints nothing)
     - yes

``check-margins`` has no doctored input. It was seen to fail on the timing
of signoff-4 and signoff-5 (placement -0.068 ns against 1.25 ns) and of
signoff-6 (global route -0.124 ns against 0.375 ns), and the pack's script
gives the same verdict on the signoff-5 timing. In signoff-6 every doctored
input of the other checks was caught: 9 of 9 for the floorplan, 4 of 4 for
placement, 5 of 5 for the RC table, 4 of 4 for scan, 2 of 2 for unknown
outputs and 9 of 9 for the views. ``check-views`` also fails when the layout
tool cannot run (views-3).

Scan shift and unknown-output checks
====================================

Two of the project's own checks run on netlists. The scan shift check
passes a known stream through every scan chain. The unknown-output check
runs the block from an unknown state through both resets and asserts that
no control output is X or Z afterwards. Both are make targets in
``scripts/checks.mk``. Each target runs its standing broken
copies after the design itself, and fails unless every copy fails.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - target
     - input
     - runs
   * - ``check-scan``
     - ``SCAN_NETLIST`` (default: the placed netlist)
     - the shift bench on the netlist, then on each case in
       ``tests/cases/scan/``
   * - ``check-xprop``
     - the RTL and ``XPROP_NETLIST`` (default: the placed netlist)
     - the four-state bench on both, then on each case in
       ``tests/cases/xprop/``
   * - ``check-xprop-rtl``
     - the RTL
     - the four-state bench on the RTL alone

Scan shift
----------

``tests/scan/scan_shift_tb.sv`` holds the netlist in shift mode
(``scan_en`` and ``scan_mode`` high, both resets high). It is built in
Verilator with the kit's functional cell models and the testbench's SRAM
models, and every register starts from a random value. Both clocks run at
50 ns, with ``fabric_clk`` 10 ns behind ``core_clk``. A chain that passes
from a core register into a fabric register therefore skips a stage.

Each chain is given its own stream: a run of zeros longer than the longest
chain, a walking one, a counter of 16-bit words that hold the chain number
and the word index, and a walking zero. A chain passes when its output
equals its stream delayed by exactly its length, for all 2,562 bits. The
chain number in the counter makes a connection that crosses into another
chain fail, even where both chains keep their lengths.

The expected lengths are read from the stitch report in the placement log
(``chain N: L registers on CLOCK``), not from the netlist. Chains 0 to 6
must be reported on ``core_clk`` and chain 7 on ``fabric_clk``. The number
of cells with a scan data pin in the netlist must equal the sum of the
lengths. The check fails when the netlist or the report is missing, the
build fails or takes longer than 40 minutes, or the run stops or takes
longer than 10 minutes.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - case
     - change to a copy of the netlist
     - expected result
   * - ``chain_cut``
     - the first scan data input in the file tied low
     - the chain that holds it fails
   * - ``chain_crossed``
     - one core register (``accumulator[0]`` of engine lane 0) takes its
       scan data from a fabric register
     - that core chain fails
   * - ``outputs_swapped``
     - the output buffers of chains 0 and 1, which have equal lengths,
       swapped
     - chains 0 and 1 fail
   * - ``clock_mixed``
     - the same core register clocked by ``fabric_clk``
     - that chain comes out one stage short

Unknown outputs after reset
---------------------------

``tests/xprop/xprop_tb.sv`` runs in the four-state simulator through the
hook in ``tools/``. Registers and memories start unknown. The clocks run at
their functional periods, with ``fabric_clk`` started 3 ns late. Both resets
are unknown for the first 40 ns and are then held low for 200 ns, the
specification's minimum. ``core_rst_n`` is released between core edges and
``fabric_rst_n`` 1 ns after a fabric edge. The block is then left idle for
400 core cycles with no transfer and no probe beat. ``est_ready`` is low for
the first half of that time and high for the second, because a stalled
receiver leaves nothing to load or clear ``est_valid``.

From the third cycle of each domain after the resets are asserted,
``est_valid``, ``est_last`` and ``probe_ready`` are sampled at every falling
edge of ``core_clk``, and ``ahb_hreadyout`` and ``ahb_hresp`` at every
falling edge of ``fabric_clk``. Any X or Z fails the run. The netlist runs
with the kit's cell models and no timing. The scan inputs are held low.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - case
     - change
     - expected result
   * - ``est_valid_unreset``
     - ``est_valid`` keeps its own value in reset, in a copy of
       ``rtl/est_out.v``
     - ``est_valid`` unknown
   * - ``est_valid_reset_cut``
     - the reset pin of the ``est_valid`` register tied high, in a copy of
       the netlist
     - ``est_valid`` unknown

Results
-------

Both checks were run on commit a5d257d, with the placed netlist built from a
clean export of that commit (``make tech synth place``, 38,653 synthesized
cells, 8,793 scan registers).

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - check
     - result
     - time
   * - scan shift, placed netlist
     - all 8 chains pass (1,216 or 1,217 registers on chains 0 to 6, 278 on
       chain 7), 3,779 cycles
     - 170 s build, 13 s run
   * - scan cases
     - 4 of 4 fail on the chain that they change
     - about 3 minutes each
   * - unknown outputs, RTL
     - no unknown in 413 core and 257 fabric samples
     - under 1 s
   * - unknown outputs, placed netlist
     - no unknown in 413 core and 257 fabric samples
     - 1 s
   * - unknown-output cases
     - 2 of 2 fail, ``est_valid`` unknown from the first sample (75 ns)
     - 1 s each

In signoff-5 both checks passed again on the placed netlist, with the eight
chains shifted and every doctored copy caught.

Limits
------

A shift cannot tell apart two chains that differ only in the order of their
registers, as long as each is still one path of the same length between the
same pins. The flow does not write each chain's register order, so that
order is not checked. Capture mode, the reset bypass and the clock gates'
test enable outside shift are not exercised. The unknown-output check covers
the idle block only, with every input known. On the RTL an unknown ``if``
condition takes the ``else`` branch, which can hide an unknown that the
netlist run would show, so the netlist is run as well. Both checks also passed
on a netlist after the clock tree. Neither has been run on the routed
netlist.
