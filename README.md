# Rarotonga-EKF rotating-mode tracker

`ekf_tracker` is an extended Kalman filter that tracks the amplitude, phase,
frequency and growth rate of 12 rotating MHD mode slots of a tokamak from
frames of 64 magnetic probe samples. It is a hardened block for the plasma
magnetics controller, built on sky130 high-density cells (`sky130_fd_sc_hd`)
with nine sky130 SRAM macros, clocked at 80 MHz, and configured over an
AHB-Lite slave on a 50 MHz fabric clock. Every pin is on the south edge,
facing the chip's data spine.

![routed layout of signoff-18](doc/layout_routed.png)

The block is **not signed off**: one goal is open. Release 1.5 is the
layout of commit 7049027: release 1.4's routed database, which make
rebuilds from release 1.4's RTL, with one ECO. It mends one fault of
release 1.4: a SLAVE_STATUS read right behind the write that clears
ABORTED now returns ABORTED 0 (bench run `responses`, which fails on
release 1.4's RTL). The ECO moves one input pin of the cell that forms
bit 1 of the read data from ABORTED's output to its next value and routes
the two nets again; no cell is added, moved, resized or removed
(`eco2/`). A new layout of the mended RTL was tried first and failed
sign-off on slew, clock pin slew and port skew (runs/release-1.5.rst).
Its closing run, signoff-18 (`make signoff` in one call from a clean
checkout), ended in SIGNOFF OPEN: 28 checks pass, and the goals check is
open on the die area goal alone, which is listed in `signoff/pending`. Two
of the project's own checks fail on the layout that release 1.5 keeps from
release 1.4, the RC check and one arc of the fast view near zero, so
`make signoff` exits non-zero. The release bars are in section Releases.

The RC check fails on two counts, as on release 1.4: the table's
placement estimate reads the arrivals 8.80% short and the slack 0.764 ns
high, and the launching clock part of each timing's own worst path reads
+4.92% (+1.73% on the extracted worst paths). The margins after placement
and after the clock tree are therefore read with an estimate that reads
the slack high: with a placement table fitted on this layout they are
+0.772 and +0.693 ns, under 1.25 and 0.75 ns (runs/layer-rc-3.rst).

The pictures are of signoff-18's layout, placed
(`doc/layout_placed.png`) and routed, made by `make picture`
(`flow/picture.tcl`, `PICTURE_STAGE=finish` for the routed one).
[doc/eco1_area.png](doc/eco1_area.png) shows the window of release 1.3's
ECO. Those of earlier releases are in their commits.

## Targets and results

Figures of signoff-18 (commit 7049027, release 1.5) and of signoff-16
(commit 52f317d, release 1.4, whose layout up to routing release 1.5
keeps), unless another run is named. Every run is in
[runs/runs.csv](runs/runs.csv) with a record in `runs/`, and
`runs/signoff.csv` holds the figures that signoff-18 recorded. Slacks on
paths through an SRAM, the power and the IR drop rest on the SRAMs'
typical-only models, so they are estimates.

| target | specification | signoff-18 (release 1.5) | signoff-16 (release 1.4) |
|---|---|---|---|
| core clock, ss 1.60 V 100 C | 12.5 ns (80 MHz), setup slack 0 | +0.282 ns (func, ss), every mode and corner met | +0.282 ns |
| hold, ss and ff, every mode | 0 | +0.119 ns (ff) | +0.119 ns |
| fabric clock | 20 ns | met in every mode and corner | met |
| scan shift and capture | 50 ns | met in every corner; `scan_en` into the test enables timed in capture | met; the same |
| frame throughput | at most 400 core cycles a frame | 384 (bench `workload`) | 384 |
| last probe to last estimate | at most 800 core cycles | 569 in `workload`, at most 752 in any run | 569 |
| host ring read during discarded frames | answered (Tracker ports and registers) | at most 12 wait states (worked out), bench `ring_read` passes | the same |
| SLAVE_STATUS read right behind the write that clears ABORTED | ABORTED as the write left it (Tracker ports and registers) | reads 0x1, bench `responses` passes | **reads 0x3** (`responses` fails on its RTL) |
| ECO on release 1.4's routed database | no cell added, moved, resized or removed | 0 of each, 3 nets routed again, ports, pins, outline, placement and clock tree unchanged (frozen) | not an ECO |
| workload power at tt | at most 140 mW | 130.34 mW (estimate) | 130.34 mW |
| uncertainty, port budgets, drivers, loads, derates | as the specification's limits | sdc and constrained pass | pass |
| 2:1 outline, pins on the south edge in order | 2:1, about 215 pins | 2810 x 1405 um, 214 pins in order | same |
| die area goal | at most 3,610,000 um2 | **3,948,050 um2** | **3,948,050 um2**; three arrangements at 2686 x 1343 um, one with turned macros, did not route (outline-2b, outline-3b, outline-4c) |
| starting utilization | 44% of the area left by macros and halos | **30.8%** | **30.8%** (outline set by the macros) |
| static IR drop per rail | 3% | 0.36% (estimate) | 0.36% |
| RC correlation, global-route estimate, 1,000 worst endpoints | 95% within 8%, mean within 3%; the project's bounds: launching clock and data parts each within 3% on each timing's own worst path and on the extracted one, slack error within 0.125 ns | 100% within 8%, mean +0.18%; data part -1.54%, slack error +29 ps; launching clock part **+4.92%** on each timing's own worst path, +1.73% on the extracted ones | the same (signoff-17) |
| RC correlation, placement estimate | the same bounds | **17.0% within 8%, mean -8.80%, slack error +764 ps** | the same (signoff-17) |
| setup margin after placement | 10% (1.25 ns) | +1.309 ns with the table's placement estimate; **+0.772 ns** with a placement table that reads right (rc3-0) | the same |
| setup margin after clock tree | 6% (0.75 ns) | +1.428 ns; **+0.693 ns** with that table (rc3-0) | the same |
| setup margin after global route | 3% (0.375 ns) | +0.496 ns | +0.496 ns |
| slew, capacitance, fanout | Liberty and SDC limits | no miss | no miss |
| clock pin slew at tt | 150 ps | 142.4 ps | 142.4 ps |
| port clock skew | 0.5 ns | 0.481 ns (core clock, func, ss) | 0.481 ns |
| placement legality | no fault | pass | pass |
| placed instances | about 38,000 (ceiling 76,000) | 38,413 synthesized, 52,531 placed without taps and fill, 57,639 in the finished design | the same |
| engine multipliers | 4 or 5, by the instance count nearest 38,000 | 4 | 4 (synthesis of 39694fe, em4-place-2, em5-place-2) |
| coverage | 90% of lines and branches | 98.7% and 97.9% | 98.7% and 97.9% |
| mutants | 85% of 30, 70% of 20 | 90% and 90% | 90% and 95% |
| DRC, LVS, antenna | no marker | pass | pass |
| hand-off views against flat timing | 2% | **20 of 21**; one fast setup arc of 0.3 ps 3.45% apart (0.01 ps); the others within 0.181% | **20 of 21**, the same arc |

Figures in bold miss their target. The planned size of about 38,000
instances counted synthesized cells only; the specification (section RTL
freeze) gives the size that the layout needs. Synthesis reads the layer RC
table and runs with `-provable`, which keeps the synthesized netlist
provable against the RTL.

Sign-off history (records in `runs/`):

| run | commit | verdict | setup / hold (ns) | slew and load misses, ss |
|---|---|---|---|---|
| signoff-2 | c11c969 | FAIL: placement, drc, lvs, slack, clocks, electrical | -0.003 / +0.056 | 508 / 18 |
| signoff-3 | bc29423 | FAIL: drc, lvs (fill layers), clocks; open electrical | +0.381 / +0.100 | 161 / 7 |
| signoff-4 | 2335457 | OPEN: clocks (port skew), electrical | +0.895 / +0.086 | 147 / 1 |
| signoff-5 | 98caae1 | OPEN: clocks (port skew), electrical | +0.682 / +0.093 | 71 / 1 |
| signoff-6 (release 1.0) | d34f343 | FAIL: placement (5 tie cells); open: clocks (port skew), electrical, goals (die area) | +0.481 / +0.090 | 77 / 0 |
| signoff-7 | f961166 | OPEN: clocks (port skew), electrical, goals (die area) | +0.558 / +0.076 | 6 / 1 |
| signoff-8 (release 1.1) | a4735b6 | OPEN: goals (die area) | +0.795 / +0.125 | 0 / 0 |
| signoff-9 | 331a67d | OPEN: goals (die area); layout of signoff-8 | +0.795 / +0.125 | 0 / 0 |
| signoff-10 | dd72aa5 | OPEN: goals (die area); layout of signoff-8 | +0.795 / +0.125 | 0 / 0 |
| signoff-11 | 8cefeb3 | OPEN: electrical, goals (die area); own checks fail: grt margin, RC mean | +0.446 / +0.064 | 19 / 0 |
| signoff-12 | 5a203e3 | OPEN: goals (die area); own checks pass, but CI's own proof of its synthesized netlist did not close (superseded) | +0.545 / +0.035 | 0 / 0 |
| signoff-13 (release 1.2) | 0d92a0b | OPEN: goals (die area); every own check passes | +0.249 / +0.046 | 0 / 0 |
| signoff-14 | 7418e28 | OPEN at both levels: goals (die area); own check of the ECO's views against release 1.2's fails (40 to 49 tables); superseded | +0.249 / +0.046 | 0 / 0 |
| signoff-15 (release 1.3) | d6ce03b | OPEN at both levels: goals (die area); own check of the ECO's views against release 1.2's fails (22 to 33 tables) | +0.249 / +0.046 | 0 / 0 |
| signoff-16 (release 1.4) | 52f317d | OPEN: goals (die area); own checks of the RC check's clock part and one near-zero view arc fail | +0.282 / +0.119 | 0 / 0 |
| signoff-17 | 5c47047 | OPEN: goals (die area); layout of signoff-16; own checks fail: the RC check's placement estimate and clock part, one near-zero view arc | +0.282 / +0.119 | 0 / 0 |
| signoff-18 (release 1.5) | 7049027 | OPEN: goals (die area); release 1.4's layout with the ECO; own checks fail: the RC check's placement estimate and clock part, one near-zero view arc | +0.282 / +0.119 | 0 / 0 |

## What is closed and what is open

Closed at commit 7049027 (signoff-18, release 1.5):

- The specification ([doc/plan.rst](doc/plan.rst)) with its floorplan,
  clock trees, power goal and the derivation of the main sizes and margins,
  the interface reference with the wait-state bounds of every kind of
  host transfer, the design review table with the faults F1 to F3 of
  release 1.3 and H1 of release 1.4 and their checks, the verification
  plan, and the integration notes, which describe release 1.5.
- The bit-exact model, the RTL with the clock gating of the power recovery,
  the held error counts and VERSION of release 1.3, the bounded host ring
  read of release 1.4, and the SLAVE_STATUS read data of release 1.5,
  which takes ABORTED's next value. The bench (release 1.2's, as locked,
  with `tb/ekf_tracker_tb.patch` applied by `make bench-src`) has twelve
  runs; `responses` failed on release 1.4's RTL (the reads right behind
  the clearing writes returned 0x3) and passes now, as `ring_read` failed
  on release 1.3's. It passes on the RTL, on the synthesized and the final
  netlist, and in the simulator in four states. Coverage and mutants meet
  their bars. The host path, the SRAM wrappers' clock gates and the engine
  have unit benches, which `make test` runs.
- The ECO: make rebuilds release 1.4's layout from release 1.4's RTL (a
  patched copy of `rtl/`), and the change stage moves one pin and routes
  two nets again; sign-off's frozen check finds no cell added, moved,
  resized or removed and the ports, pins, outline, placement and clock
  tree unchanged. By proof the ECO's synthesized netlist differs from
  release 1.4's in bit 1 of the read data alone (`make check-eco`), and
  sign-off proves the final netlist against the RTL.
- Equivalence of release 1.4's synthesized and placed netlists with
  release 1.4's RTL, and sign-off's own equivalence and rtl checks on the
  routed netlist.
- Clock-domain crossings, constraints by mode, exceptions with reasons.
  Capture mode times `scan_en` as a core input at 50 ns into every scan
  enable and clock gate test enable, in sign-off and in the hand-off
  constraints, and `make check-test-enable` fails on constraints that hold
  it in every test mode.
- Setup and hold in every mode and corner, DRC, LVS, antenna, taps, the
  power grid's connection, IR drop and the bench figures.
- The power goal: 130.34 mW against 140 (estimate).
- The electrical limits: no slew, capacitance or fanout miss at any corner.
- Clocks: every port register within 0.481 ns of its clock's mean (limit
  0.5 ns) and every clock pin under 150 ps at tt (142.4 ps at most).
- The stage margin after global route, with the layer table fitted per
  layer (Technology and flow, section Layer RC), and, of the RC check's
  global-route estimate, the arrivals' two bounds, the data part, both
  parts on the extracted worst paths and the slack error.
- Placement legality, the floorplan check, the early tap check, the scan
  and unknown-output checks, and the abstract and 20 of the 21 timing
  comparisons of the hand-off views.

Open (in [signoff/pending](signoff/pending) with their figures):

- The die area goal: 3,948,050 um2 against 3,610,000 after four
  arrangements. In the goal's 1321.92 um of rows, three stacked macros
  leave 72.3 um for every channel of data nets, and a band of five turned
  macros leaves a 187 um strip as the only east-west path, which 650 to 830
  nets cross against 550 tracks, so global routing failed (runs/outline-2.rst,
  runs/outline-3.rst, runs/outline-4.rst, and the specification, section
  Outline). The first arrangement stays the floorplan of the block.
- The starting utilization is 30.8%, not 44%, because the macros set the
  outline.
- The release bars fail on the die area goal (section Releases).
- The RC correlation of the placement estimate: on the routed design that
  release 1.5 keeps from release 1.4 it reads the arrivals 8.80% short
  (17.0% within 8%), the launching clock part 12.91% and the data part
  7.31% short, and the slack 0.764 ns high, because the table's wire values
  for unrouted nets read about two thirds of the routed wire. A placement
  table fitted there reads right on that layout, but layouts built with it
  lost the global-route margin or the sign-off slew limits (trials rc3-1
  to rc3-4, runs/layer-rc-3.rst), so the flow keeps the table's wire
  values.
- The stage margins after placement and after the clock tree: +1.309 and
  +1.428 ns with that placement estimate, +0.772 and +0.693 ns against
  1.25 and 0.75 with the fitted placement table (rc3-0).
- The RC check's launching clock part on each timing's own worst path:
  +4.92% of 3.712 ns against 3% on the global-route estimate. At 313 of
  the 1,000 endpoints the estimate's worst path starts at another
  register, whose clock it reads 13% late; on the extracted worst paths
  the part reads +1.73%. The bound stays.
- One timing arc of the fast view: the setup arc of `ahb_hwdata[25]` reads
  0.0003 ns in the view and flat, 3.45% apart (0.01 ps) against the 2%
  bound. The check has no floor for values near zero.

Known weaknesses, not failures:

- The RC check estimates from the routed design's own placement, so that
  both sides time the same cells; the placement stage's database, whose
  cells and positions differ, is not compared with extraction. The fitted
  placement table of rc3-0 rests on one layout.
- The port skew of the core clock passes by 19 ps (0.481 against 0.5 ns):
  the layout's ECO now hangs at most two late port registers on one clock
  leaf, since six on one leaf broke the clock pin slew (trial rc2-4).
- Sign-off's extraction read setup and hold 0.05 to 0.1 ns below the flow's
  on the same layout; the flow's ECO repairs setup to 0.15 ns and hold to
  0.1 ns to cover it.
- Releases 1.4 and 1.5 read the same VERSION as release 1.3
  (0x00E4_0002), so firmware cannot tell from it whether a ring read is
  bounded or whether a SLAVE_STATUS read right behind a clear is right.
- The layout's base is built from release 1.4's RTL, a copy of `rtl/` with
  `eco2/base_rtl.patch` applied, and `make test` proves the placed netlist
  against that RTL, not against `rtl/`. The project's own proof of the
  ECO's synthesized netlist against `rtl/` was inconclusive, because the
  reference that synthesis writes from the mended RTL lacks a register
  that release 1.4's synthesis kept (`u_probe_in.u_fifo.read_index[4]`,
  constant); `make check-eco` proves the delta between the two netlists
  instead, and only sign-off's rtl check, which CI does not run, proves
  the final netlist against `rtl/`.
- The bench's rule that a beat waits at most 2 cycles holds only because
  no run other than `ring_read` reads the ring while beats arrive back to
  back; `ring_read` allows 16.
- The block has no spare cells, so an ECO that needs a cell is an
  all-layer ECO and metal fill is drawn again over the die; release 1.5's
  needed none.
- DROPPED's hold is simulated only on the RTL, in a unit bench that
  sign-off does not run; on the netlists it rests on the equivalence proofs.
- The global route is close to its limit: one clock buffer more (trial
  gate16), more repair area after global routing (gate19), or a full
  reroute after the fence moves (rc2-2) made it stop on congestion. The
  channel between `u_mat2` and `u_mat1` is over capacity at global
  routing, and the router detours some of its nets round the die's edges.
- The flow's timing reads no slew on tie nets, which sign-off does; the
  ECO gives far loads their own tie cell, but nothing in the flow checks
  tie nets as such.
- The lanes' operand registers still take every edge in the 15 unused of
  120 lane slots, and the capture registers of the SRAM wrappers are not
  gated (runs/clock-gating.rst).
- One mutant of the engine's load gates survives: the load gate's clock
  inverted, which the bench does not tell apart (doc/verification.rst).
- The turned arrangement (`FLOORPLAN_ARRANGEMENT = turned`) has no supply
  hook-up for its turned macros (runs/outline-4.rst, section Not done).
  The flow stops at the floorplan when that arrangement is chosen.
- The minus-two step of the frame counts is caught only by the host unit
  bench, which `make test` runs but sign-off does not
  (doc/verification.rst, section Limits of the bench).

The RTL was frozen at commit 39694fe, with the outline derived in the
specification, section RTL freeze. The changes after the freeze are listed
there with their reasons: the frame counts of `cfg_regs` (ca211d4, for the
stage margins) and the clock gating of the power recovery (up to 0c09f12,
for the power goal); the mends of releases 1.3 to 1.5 are in the
specification's sections of those releases.

## Releases

Release 1.5 is the layout of commit 7049027, signoff-18 in the table
above: release 1.4's routed database, rebuilt by make from release 1.4's
RTL, with the ECO of `eco2/` (one pin moved, two nets routed again), then
filled and streamed. Its release bars (`signoff run
signoff/ekf_tracker.toml --release`) were run on the layout of signoff-18
and ended in SIGNOFF FAIL: 29 passed; failed: goals (the die area goal
alone). Two of the project's own checks fail as
well (section What is closed and what is open), so release 1.5 is handed
over as not signed off. What it changes for the chip is in the
integration notes, section Changes from release 1.4. No script or patch
of an earlier release is made obsolete by it.

Release 1.4 is the layout of commit 52f317d, signoff-16 in the table
above. Its release bars (`signoff run signoff/ekf_tracker.toml --release`,
in which nothing may be open) were run on the layout of signoff-16 and
ended in SIGNOFF FAIL: 28 passed; failed: goals (the die area goal
alone). Two of the project's own checks fail as well
(section What is closed and what is open), so release 1.4 is handed over
as not signed off. What it changes for the chip is in the integration
notes, section Changes from release 1.3. The scripts, patches and checks
of release 1.3's ECO stay in `eco/`, outside the build and CI; they run at
commit e6634d9.

Release 1.3 is the ECO's layout of commit d6ce03b, signoff-15 in the
table above: release 1.2's layout rebuilt by make from the frozen sources,
with 31 cells added by `eco/layout.tcl`, which make both fields of ERRORS
hold at 0xFFFF and VERSION read 0x00E4_0002. Its release bars
(`signoff run signoff/ekf_tracker_eco1.toml --release`) were run on the
layout of signoff-15 and ended in SIGNOFF FAIL: 29 passed; failed: goals
(the die area goal alone). The layout of signoff-14 (commit 7418e28) came
first and passed its bars the same way, but more of its views' tables
moved, so it was replaced before hand-over. Its views' comparison with
release 1.2 failed on 22 to 33 of 843 near-zero tables (1.3 ps at most),
so release 1.3 was handed over as not signed off. What it changes for the chip
is in the integration notes, section Changes from release 1.2, and the
ECO's record is runs/eco-1.rst.

Release 1.2 is the layout of commit 0d92a0b, signoff-13 in the table
above. Its release bars (`signoff run signoff/ekf_tracker.toml --release`,
in which nothing may be open) were run on the layout of signoff-13 and
ended in SIGNOFF FAIL: 28 passed; failed: goals (the die area goal
alone). The layout of signoff-12 (commit 5a203e3) was first taken as
release 1.2 and its bars failed on the die area goal alone too, but CI then
found the project's own proof of its synthesized netlist undecided, so it
was replaced before hand-over (runs/signoff-12.rst).
Release 1.2 is therefore handed over as not signed off, and the integration
notes describe it. For the chip it changes the power (128.8 mW against
159.9), the clock insertion delays and some port arcs, and the loads of the
clock and scan mode pins, which now drive a buffer beside the pin; the
ports, pins, outline and behaviour are those of release 1.1 (integration
notes, section Changes from release 1.1).

Release 1.1 is the layout of commit a4735b6, signoff-8 in the table above.
signoff-9 and signoff-10 rebuilt the same finished DEF from later commits.
Its release bars were run on the layout of signoff-8 and ended in SIGNOFF
FAIL: 29 passed; failed: goals (the die area goal alone). It was handed
over as not signed off; the integration notes that describe it are those
of commit 1f7d4f1.

Release 1.0 is commit d34f343. Its whole sign-off run is signoff-6
(runs/signoff-6.rst), `make signoff` in one call from a clean checkout of
that commit, which ended in SIGNOFF FAIL (25 passed; failed: placement;
open: clocks, electrical, goals). Its release bars ended in SIGNOFF FAIL:
26 passed; failed: placement, clocks, electrical, goals.

Every view is rebuilt from a commit with:

    git checkout 7049027   # release 1.5
    make views             # build/views/: GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode
    make check-views       # the views against the layout they came from

    git checkout 52f317d   # release 1.4
    make views             # build/views/: GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode
    make check-views       # the views against the layout they came from

    git checkout e6634d9   # release 1.3
    make eco-final         # release 1.2's layout, then the ECO: build/eco/final/
    make eco-views         # build/eco/views/: the views of release 1.3, with their check

    git checkout 0d92a0b   # release 1.2; a4735b6 for release 1.1, d34f343 for release 1.0
    make views
    make check-views

The views and how to use them are described in
[doc/integration.rst](doc/integration.rst).

## Repository

| folder | content |
|---|---|
| `rtl/` | the Verilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench as locked at release 1.2, the patch of its changes since, and the SRAM simulation models |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | generated cases, unit benches, and doctored inputs for the project's own checks |
| `constraints/` | SDC by mode (`func`, `shift`, `capture`) and for the layout flow |
| `flow/` | technology set-up and stage margins (`flow/tech/`, with the margin check), synthesis and layout stages, hook scripts and settings |
| `scripts/` | the project's own checks (floorplan, placement, RC correlation, scan shift, unknown outputs, `scan_en` timing, hand-off views) and their doctored cases |
| `signoff/` | the sign-off configuration of the block (and of release 1.3's ECO level, which runs at e6634d9), the specification's limits and the open items |
| `eco/` | the patches, layout script, checks and make rules of release 1.3's ECO, outside the build and CI; they run at commit e6634d9 |
| `eco2/` | release 1.5's ECO, part of the build: the patch that gives release 1.4's RTL for the layout's base, the connection change, its netlist and layout scripts, and its delta check |
| `doc/` | specification, interface, design review, integration notes, verification |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names a particular EDA program, with versions ([tools/README.rst](tools/README.rst)) |

The specification is [doc/plan.rst](doc/plan.rst), the port and register
reference [doc/interface.rst](doc/interface.rst), and the notes for chip
integration [doc/integration.rst](doc/integration.rst).

## Building

The build needs the installed sky130A kit (`$PDK_ROOT`),
OpenROAD-flow-scripts (`$FLOW_HOME`), the programs listed in
[tools/README.rst](tools/README.rst), Verilator, Yosys, OpenROAD, KLayout, and
`signoff`, the machine's sign-off command, which is the project's sign-off.
Results go to `build/`, which starts empty.

| command | result |
|---|---|
| `make test` | the landing checks that CI runs (`.ci/run`) |
| `make synth` | the RTL's synthesized netlist in `build/synth/`, which the layout does not read |
| `make base-synth` | release 1.4's RTL (`build/base/rtl/`) and its synthesized netlist in `build/base/synth/`, the layout's base |
| `make eco2-synth` | release 1.5's synthesized netlist, the base's with the ECO's change, in `build/eco2/synth/`, which sign-off reads |
| `make check-eco` | the registers that differ between the ECO's and the base's netlists, by proof, against `eco2/delta.txt`, then one doctored case |
| `make place` | floorplan, power grid, scan and placement in `build/flow/place/` |
| `make final` | clock tree, routing, the flow's ECO, release 1.5's change, fill and GDS; DEF and GDS in `build/flow/final/` |
| `make views` | hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode) in `build/views/` |
| `make check-views` | the abstract against the finished DEF and each corner's Liberty against flat timing (2%), then nine doctored views |
| `make signoff` | everything from a clean checkout to GDS, the whole sign-off and the project's own checks |
| `make bench-src` | the top-level bench with `tb/ekf_tracker_tb.patch` applied, in `build/bench/tb/` |
| `make bench` | the testbench on the RTL through `signoff run --only lock,design,bench` |
| `make cases` | regenerates `tests/cases/` from the model |

The test command is `make test`. It checks that the committed cases match the
model; runs the bench, coverage and mutants under sign-off; runs the unit
benches of the host path (`tests/host/run.sh`), of the SRAM wrappers'
clock gates (`tests/sram/run.sh`) and of the engine and its function unit
(`tests/engine/`); takes the design
through placement and holds it to its constraints, legality and supply
connection; holds the placed design to the floorplan and scan targets; checks
that no control output is unknown after reset; proves the placed netlist
equal to release 1.4's RTL, from which the layout's base is built, and
checks the ECO's netlist delta; checks that a test mode times `scan_en`;
and runs the early sign-off checks on the placed DEF.
