=============
Design review
=============

The review of the plan against the statement of work, before design work,
found the faults R1 to R11 below, each shown by a concrete case. L1 to L5
are cases found later in the design. Every fault has been fixed in the specification,
and each is covered by a testbench run or a flow run.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - id
     - case
     - severity
     - fix
     - covered by
   * - R1
     - The state memory is not reset, so the first frame after power-up
       reads unknown state and every later estimate inherits it. A core reset
       during a mode's write-back leaves that mode half old and half new.
     - high
     - A seeded flag per mode, cleared by core reset and by SEED_CLEAR. An
       unseeded mode starts from zero state and P0 of its bank.
     - reset_core
   * - R2
     - The host sees a swap about 15 cycles after it happens and reloads the
       old set while the previous frame's projection and engine still read it,
       so that frame mixes two configurations.
     - high
     - Frames in flight are counted per set and bank, and a set or bank in
       use refuses host writes. Three noise banks.
     - config
   * - R3
     - A fabric reset just after the core has taken a host read leaves the
       read in the core's host stage. Its response then answers the first read
       after the reset, and every later read is shifted by one.
     - high
     - The host stage of ``mem_host`` is also cleared by the core's copy of
       the fabric reset and drops a taken read.
     - reset_fabric
   * - R4
     - A write answered OKAY can be cleared by a core reset before it reaches
       memory, unseen by the host. With a synchronizer on the fabric reset, a
       transfer in the first cycle after release is answered while the slave
       is still held.
     - high
     - ``fabric_rst_n`` is used directly, so the slave takes the first
       transfer. Core-side transfers get ERROR while the core is not ready,
       and ABORTED records each one lost.
     - reset_core, reset_fabric
   * - R5
     - With ``est_ready`` low for more than eight frames the ring fills.
       Stalling the input queues about 2,700 cycles of work that drains by 16
       cycles a frame, and overwriting the ring mixes two frames.
     - high
     - The filter never waits on ``est_ready``. The output unit holds one
       frame and drops whole newer frames, counted in ERRORS. The ring never
       overwrites a frame that has not been projected.
     - stall
   * - R6
     - With 20 um halos a 40 um channel holds no cell, so read nets need 161
       to 550 um of wire against the 27.56 fF output limit, and 192 nets fail
       the capacitance check.
     - high
     - 5 um halos on pin edges, and fenced rows in each channel for that
       macro's capture flops and input drivers. The capture flops are
       locked on the sites next to their read pins.
     - first placement and the floorplan check, sign-off electrical check
       (no load miss in items-8 and trees-12)
   * - R7
     - The top macro of the west stack faces the noise memory across halos
       and has no cell site within about 500 um, so its clock, address and
       read nets are too long.
     - high
     - The centre column moves about 100 um east, leaving rows along the west
       stack's control edges. Noise memory N, state memory FS.
     - first clock tree, first placement and the floorplan check, sign-off
       clocks check (trees-12)
   * - R8
     - The state memory's read port faces the noise memory across a shared
       channel, and each read net runs 570 to 980 um to the engine.
     - medium
     - The state memory is placed FS so that port 1 faces the engine. The
       host reads through port 1, and port 0 only writes.
     - first placement and the floorplan check
   * - R9
     - A host write on port 0 in the cycle of the engine's prefetch of the
       same word makes the read undefined, and a host write between prefetch
       and write-back is overwritten.
     - medium
     - Host state writes are refused while enabled or while frames are in
       flight. Host reads of a mode wait while the engine holds it.
     - state_access
   * - R10
     - The macros' 0.04 ns slew limit on address and mask pins is met by no
       cell at the slow corner, so repair stops there on 125 pins.
     - medium
     - A strong buffer locked on the sites next to each such pin, at most
       11 um away, a maximum transition on those pins in the SDC, and the
       pins listed as macro pins with that reason.
     - sign-off electrical check, the floorplan check's
       ``macro_input_buffers`` item (items-8)
   * - R11
     - A 2:1 core inside a 10 um inset gives a 1.986:1 die.
     - low
     - The die is exactly 2:1 and the core follows from the inset.
     - first placement and the floorplan check
   * - L1
     - A posted write is answered OKAY before the core sees it, and the core
       may then refuse it (a set in use, a read-only register), so the host
       believes a write that never happened.
     - high
     - No write is posted. Every core-side transfer waits for the core's
       result.
     - responses
   * - L2
     - After a long input stall the ring holds several complete frames, and
       each is projected only after those before it, so frames exceed the
       800-cycle latency for many frames.
     - high
     - The latency guard holds a frame's last beat until no other frame waits
       and the projection has at most 192 cycles left, which bounds the
       latency at 752 cycles with 4 lanes.
     - stall, workload
   * - L3
     - A fabric reset alone clears the core's FIFO halves asynchronously at
       any point of the core clock, which can disturb the running core, and a
       half that sees the other's cleared pointer first replays old host
       writes.
     - high
     - Both edges of each cross-domain reset copy are synchronized, the copy
       is used as a synchronous clear, and the pointers cross with one stage
       more than the copy.
     - reset_fabric, reset_min
   * - L4
     - A SEED_CLEAR for a mode that the engine holds is undone by that
       mode's write-back, which sets the flag again, so the clear is lost.
     - medium
     - The clear is applied after the write-back ends. State writes are
       refused until the tracker is disabled and idle.
     - state_access
   * - L5
     - When the receiver stalls, the plan does not say whether the frame on
       offer or the newer frame is dropped, so the bench cannot check which
       estimates arrive.
     - low
     - Settled: the frame on offer completes unchanged, and the newer frame is
       dropped whole when any beat of the old one is untaken at the newer
       frame's first estimate.
     - stall

State of the layout findings
============================

The release run signoff-6 (commit d34f343) was the first whole sign-off of
the present flow; the closing runs signoff-7 (commit f961166) and
signoff-8 (commit a4735b6) are the second and third (runs/signoff-7.rst,
runs/signoff-8.rst, runs/closure.rst).

.. list-table::
   :header-rows: 1
   :widths: 8 30 31 31

   * - id
     - signoff-6
     - signoff-7
     - signoff-8
   * - R6
     - no load miss at any corner, the capture registers locked next to
       their read pins, every read net under 100 um (floorplan check)
     - one load miss: ``u_noise_ram`` ``dout0[8]`` at 30.85 fF at ss and
       29.08 fF at tt, the read net's buffer that the ECO added standing
       130 um from the pin, the nearest free stretch of the fence
     - no load miss at any corner; the worst read pin carries 16.06 fF at
       ss (``u_mat3`` ``dout0[13]``)
   * - R7
     - every clock pin under 150 ps at tt (worst 139 ps), clocks check open
       on the port skew (0.693 ns against 0.5 ns at seven registers below
       the engine's clock gate)
     - every clock pin under 150 ps at tt, clocks check open on the port
       skew (0.615 ns at seven port registers on free branches; the
       engine's gated branch is no longer among them)
     - every clock pin under 150 ps at tt (worst 135.7 ps); clocks check
       passes, the port skew 0.271 ns with no port register over
   * - R10
     - address and mask pins held to 0.75 ns, none over it, and
       ``macro_input_buffers`` passes in the floorplan check
     - as signoff-6
     - as signoff-6

R6, R7 and R10 are closed at signoff-8. The port skew's worst registers
moved with each change of the tree (0.096 to 0.741 ns in runs on the way),
so the figure depends on where the branches land rather than on one net;
it passed in signoff-8 without a change aimed at it, and a later layout
change can bring it back (runs/closure.rst, Closure runs after signoff-7).

The two further outline arrangements at 2686 um by 1343 um (outline-2 and
outline-3) were not adopted, so no review of a new arrangement was made.
R6, R7, R8 and R11 refer to the first arrangement, which remains the
floorplan.

Closed between signoff-6 and signoff-7:

- The region placement fault of five tie cells: every row level keeps a
  row (Floorplan, section on the rows under hard blockages).
- The scan enable tree's slew misses, the noise memory's enable net, the
  engine clock gate's output net and the ``scan_mode`` input: none is over
  the limit in closure-8.
- The stage margin after global route (+0.389 ns against 0.375 ns).

Closed between signoff-7 and signoff-8:

- The slew misses at the inputs of the ECO's repeaters and scan enable
  copies, and the load miss of R6.
- The port skew of R7.
- The stage margins after placement (+1.375 ns against 1.25) and after the
  tree (+1.211 ns against 0.75), with an RTL change of the configuration
  counters (Specification, section RTL freeze) and a setup repair after
  placement that spends more area on slack.

Still open at signoff-8:

- The die area goal (Floorplan, section Die area goal).

Review of the turned arrangement
================================

The plan for a fourth outline at 2686 um by 1343 um turns five 512x32
macros. One review of that plan by reading, against the macro LEFs and the
released floorplan, found T1 to T5. The arrangement was built and judged
at placement and global route (outline-4, runs/outline-4.rst). It failed
global routing, so it was not adopted and no review of an adopted
arrangement followed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - case
     - severity
     - fix
     - covered by
   * - T1
     - A band of turned macros on the south edge leaves at most about
       583 um of that edge free, and the released pin row is 1,340 um long
       at 6.26 um pitch.
     - high
     - The pins keep met4 and the spine's order, in three clusters, one in
       each gap of the band (69 pins at 2.246 um, 37 at 3.243 um, 108 at
       1.895 um pitch), each gap sized for its cluster and two data edges.
     - outline-4c: the mouths of the gaps hold their nets and pins with a
       third or more of their tracks to spare; the rows under the band
       carried pin nets between gaps 2 and 3 at up to 371 tracks over in a
       100 um square
   * - T2
     - Turned, a macro's met4 ring sides run along its short edges,
       parallel to the met5 straps, so the stock grid cannot reach both
       nets.
     - high
     - The band rests where each turned macro's outer ground ring side lies
       under a core ground strap and its power side 1.66 um above it, for a
       met5 strap of its own. The grid generator drew no such strap from
       the script tried, which was taken out again.
     - not covered: the turned macros had one via on ground and none on
       power in outline-4c, and no drop analysis was run, since the
       arrangement failed global routing first
   * - T3
     - Two data edges across a vertical channel with one mouth repeat
       outline-2.
     - high
     - Every turned data edge faces a gap of logic rows (175, 140 and
       224.7 um) rather than a channel, sized from the nets through its
       mouth at about 2.39 upright tracks per um.
     - outline-4c: the lower parts of gaps 1 and 2 carry little over
       capacity; their upper 200 um carry 450 to 730 tracks over per
       100 um square, where engine cells in the gaps reach the strip
   * - T4
     - The start utilization at this die depends on how the halos are
       clipped at the core edge (44.1% to 44.7%).
     - medium
     - Computed by the floorplan check on the arrangement before routing.
     - outline-4c: 44.6% of 959,178 um2 (427,998 um2 of cells without
       scan), against 44%
   * - T5
     - The strip between the bands becomes the only east-west path and
       holds most of the logic.
     - medium
     - The nets across upright cuts of the strip were counted on the
       placement. Every data edge faces the strip or a gap that opens
       into it.
     - outline-4c: 650 to 830 nets across each cut against about 550
       tracks; global route failed with 69,873 tracks over, nearly all in
       the strip. This is the limit that keeps the die area goal open.

Review of the power recovery
============================

The plan to bring the workload power to the 140 mW goal (Specification,
section Power) gates the macro clocks and the registers that hold most
cycles. One review of that plan by reading found P1 to P5. Each is answered
by a bench or a run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - case
     - severity
     - fix
     - covered by
   * - P1
     - The wrappers register the chip selects, so a macro samples
       ``csb0_q`` one cycle after the unit's enable. A gate enabled by the
       unit's enable passes the edge before the access and blocks the
       access itself.
     - high
     - Each macro clock gate takes its enable from the registered select,
       a full cycle from flop to gate.
     - the SRAM wrapper bench: an edge exactly when the select is low, and
       every read right; it fails on the wrapper with the enable taken from
       the unit's request
   * - P2
     - The SRAM model's collision test reads port 0's registered inputs,
       which change only on a port 0 edge. With port 0 gated on its own
       select, a port 1 read of the last word written on port 0 returns X.
     - high
     - Port 0 of the two-port state memory is clocked whenever either port
       is selected.
     - the SRAM wrapper bench: port 1 reads of the word just written on
       port 0; the copy gated on port 0's select alone fails it
   * - P3
     - Gated branches shift the registers' clock arrivals, and the port
       registers are held within 0.5 ns of their clock's mean.
       ``u_mat2/addr0_q[7]`` was already the latest (+0.319 ns, signoff-10),
       driven by a leaf over 325 um away.
     - medium
     - The tree stage reports the port registers against the mean
       (``4_port_skew.rpt``), and a gate whose port registers are more than
       0.2 ns early gets clock buffers in front of it.
     - sign-off's clocks check: with the gating the port skew failed at
       0.548 ns, the 65 output registers behind ``u_est_out/u_out_gate``
       0.55 ns early (trial gate14); with one buffer in front of that gate
       it passed (gate20), and in signoff-11 at 0.499 ns against 0.5, the
       earliest register ``u_est_out/est_frame_done``; with the ECO's
       buffer in front of leaves whose port registers are over 0.42 ns
       early, 0.438 ns on the same routing (trial e5), and 0.159 ns in
       signoff-13
   * - P4
     - A gate that closes on scan data stops the chains, and synthesis
       could insert gates without a test enable.
     - high
     - Every gate is ``clock_gate`` (``sky130_fd_sc_hd__sdlclkp``) with its
       test enable on ``scan_en`` in the RTL; synthesis inserts none.
     - the scan shift check (``make check-scan``) in the closing runs
       signoff-11 to signoff-13: a known stream through each of the eight
       chains of the placed netlist (8,793 registers), with every gate's
       test enable on ``scan_en``, matched all 2,562 bits, and the doctored
       chains were caught
   * - P5
     - The 159.9 mW holds a fixed 78 mW that no change moves, so the
       saving must come from the other 82 mW.
     - medium
     - The breakdown splits the figure before any change (power-0), and
       the new figure is split the same way (power-1).
     - power-0 and power-1

Review of release 1.3's ECO
===========================

The plan for release 1.3 (Specification, section Release 1.3: error counts
that hold) made a logic change on release 1.2's finished layout. One
review of that plan by reading found E1 to E5, and the review of what had
landed in release 1.2 found E6. Each is answered by a bench or a run. E1 to
E4 concern the layout ECO, whose scripts and checks run at commit e6634d9;
release 1.4 takes the same RTL change into a new layout.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - case
     - severity
     - fix
     - covered by
   * - E1
     - The ECO's level has no locked limits of its own, so its
       configuration could loosen a limit of the block unseen.
     - high
     - The locked ``ekf_tracker_eco1`` limits, equal to the block's, are
       included by the ECO's configuration, whose lock check compares them.
     - sign-off's lock check of ``ekf_tracker_eco1`` in CI and in the
       closing run signoff-15, at commit e6634d9
   * - E2
     - FRAMING's enable (``frame_discard``) is formed late from
       ``probe_valid`` and ``probe_last``. A hold that gates the enable with
       the count's all-ones term puts a wider gate on that late path and
       changes the enable's pins.
     - medium
     - The held value is formed from the count alone in the data path
       (``count == 16'hFFFF ? count : count + 1``). In the layout the
       all-ones term clears bit 0 where FRAMING's carry chain reads it and
       is ORed into bit 0's next state, off the late path; the enable nets
       keep their gates and pins.
     - trial eco1-i: an OR gate after the chain lengthened the setup arcs
       of ``probe_valid`` and ``probe_last`` by 0.58 ns at ss; trial eco1-l
       and the closing run's view comparison with the chain cleared at
       bit 0
   * - E3
     - The router also moves untouched neighbours. In trial p1 four
       untouched nets came out at up to 1.41 ns at ss. A clock net moved
       would eat the clock pins' 0.5 ps of slew margin at tt.
     - high
     - Every corner is extracted and every net checked after the route,
       with a repair pass on a miss. The clock nets are held as special
       nets while the ECO routes, and every build compares the routed
       nets with the start: a clock net routed again fails it.
     - trials eco1-a to eco1-f (four clock nets moved until they were
       held), eco1-h (a slew miss found and repaired), the layout delta
       check in every build
   * - E4
     - The finished database has a filler cell on every free site and
       metal fill on every layer, so no new cell can be placed and the
       router sees the fill as metal.
     - high
     - The ECO removes fill and filler cells, places the new cells on
       freed sites with the base locked, and fills again with the base's
       rule for the one-site row levels (the grid check failed on fillers
       there in signoff-7). The finish stage adds metal fill again.
     - sign-off's frozen (placement 0 changes), placement and grid checks
       on the ECO's layout
   * - E5
     - DROPPED takes one drop per frame at most, a frame every 400
       cycles, so a sign-off run cannot reach its hold (over 25 M cycles),
       and a mutant in it could survive unseen.
     - medium
     - A unit bench drives ``cfg_regs`` alone past 65,540 drops and
       checks the hold. On the netlists DROPPED's hold rests on the
       equivalence proofs.
     - ``tb_cfg_regs`` in the host unit benches (Verification, section
       Host path unit benches); the equivalence of the netlists with the
       RTL in CI and sign-off
   * - E6
     - The layer RC table's capacitances are 90% of the derived values
       with the cause of the difference unknown, and other blocks reuse
       the table.
     - medium
     - The table takes per-layer factors fitted on the block's routing,
       and the RC check holds the launching clock's part and the data part
       of the arrivals and the slack error to their own bounds (Technology
       and flow, section Layer RC).
     - ``make check-rc`` in every closing run; it fails on release 1.2's
       layout with its table (runs/layer-rc-2.rst)

Faults found in release 1.3
===========================

Three faults of release 1.3 were mended in release 1.4. Each has a check
that failed before the mend and passes after it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - case
     - severity
     - fix
     - covered by
   * - F1
     - A host read of the ring waits as long as discarded frames arrive
       back to back, because the probe write buffer takes every cycle that
       the projection leaves, and the whole AHB-Lite bus waits with it.
     - high
     - A waiting host ring read holds back one write of the buffer
       (Tracker ports and registers, section Transfers and responses).
     - the bench's ring_read run
   * - F2
     - The layer RC table met the RC correlation because two errors
       cancelled, so the margin after global route read 0.2 ns high.
     - medium
     - Per-layer factors fitted on the block's routing, and an RC check
       that bounds each part of the arrival and the slack error.
     - ``make check-rc``; the stage margins in ``make check-margins``
   * - F3
     - No sign-off mode timed ``scan_en``, since every mode fixed it by
       case analysis, so its change between shift and capture into the
       scan enables and clock gate test enables was never checked.
     - medium
     - Capture mode leaves ``scan_en`` free, so it is timed as a core input
       at 50 ns in sign-off and in the hand-off constraints.
     - ``make check-test-enable``; sign-off's slack check in capture mode

Faults found in release 1.4
===========================

One fault of release 1.4 was mended in the RTL. Its check failed before the
mend and passes after it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - case
     - severity
     - fix
     - covered by
   * - H1
     - A SLAVE_STATUS read in the address phase right behind the write that
       clears ABORTED returned ABORTED 1, since the read data took the
       register in the edge in which the write cleared it. Firmware that
       clears ABORTED and reads it back at once saw an abort that did not
       happen.
     - medium
     - The read takes ABORTED's next value, so a clearing write in the
       cycle before is seen and an abort in the cycle of the clear still
       reads as set (Tracker ports and registers, section Core registers).
     - the bench's responses run

Review of release 1.4's RC check
================================

Reading release 1.4's RC check against the specification's correlation,
which names placement and global-route estimates, found G1 and G2. G1 is not fixed:
the table's placement estimate fails the correlation, and the check that
shows it stays in and fails.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - case
     - severity
     - fix
     - covered by
   * - G1
     - The RC check held only the global-route estimate to a bound. The
       placement estimate, from which the margins after placement and
       after the tree are read, reads the arrivals 8.8% short and the
       slack 0.76 ns high on release 1.4's layout.
     - medium
     - Open. The check estimates the endpoints from the placement too and
       fails. A placement table fitted on the layout reads right, and
       with it the two margins read +0.772 and +0.693 ns against 1.25 and
       0.75 ns; layouts built with it failed sign-off or the global-route
       margin (runs/layer-rc-3.rst).
     - ``make check-rc``, which fails; ``signoff/pending``
   * - G2
     - The launching clock's part was taken from each timing's own worst
       path, and at 313 of 1,000 endpoints the estimate's worst path
       starts at another register, whose clock it reads 13% late, so the
       part reads +4.92% while the same paths read +1.73%.
     - low
     - The check also compares the parts of the extracted worst path,
       timed in the estimate from the same start; the earlier bound stays
       and still fails.
     - ``make check-rc`` with its doctored cases paired_clock_long,
       paired_data_short, paired_missing and paired_start
