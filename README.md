# Rarotonga-EKF rotating-mode tracker

`ekf_tracker` is an extended Kalman filter that tracks the amplitude, phase,
frequency and growth rate of 12 rotating MHD mode slots of a tokamak from
frames of 64 magnetic probe samples. It is a hardened block for the plasma
magnetics controller, built on sky130 high-density cells (`sky130_fd_sc_hd`)
with nine sky130 SRAM macros, clocked at 80 MHz, and configured over an
AHB-Lite slave on a 50 MHz fabric clock. Every pin is on the south edge,
facing the chip's data spine.

![routed layout of signoff-13](doc/layout_routed.png)

The block is **not signed off**: one goal is open. Release 1.3 is release
1.2's layout with a logic ECO (the fields of ERRORS hold at 0xFFFF and
VERSION reads 0x00E4_0002), made by a script on release 1.2's finished
database at commit d6ce03b. Its closing run, signoff-15 (`make signoff` in
one call from a clean checkout), rebuilt release 1.2's layout from the
frozen sources, applied the ECO and ended in SIGNOFF OPEN at both levels:
27 checks pass for the block and 28 for the ECO's level, and the goals
check is open on the die area goal alone, which is listed in
`signoff/pending`. One of the project's own checks fails: 22 to 33 of the
843 timing tables of release 1.3's views, near-zero setup and hold
constraints, differ from release 1.2's by more than 2%, by 1.3 ps at most,
so `make signoff` exits non-zero. The release bars are in section
Releases.

The pictures are of signoff-13's layout, which release 1.3 keeps, placed
(`doc/layout_placed.png`) and routed, made by `make picture`
(`flow/picture.tcl`); [doc/eco1_area.png](doc/eco1_area.png) shows the
ECO's window with its cells and nets highlighted (`make eco-picture`).
Those of earlier releases are in their commits.

## Targets and results

Figures of signoff-15 (commit d6ce03b, release 1.3, the ECO's level) and
of signoff-13 (commit 0d92a0b, release 1.2), unless another run is named.
Every run is in [runs/runs.csv](runs/runs.csv) with a record in `runs/`,
and `runs/signoff.csv` holds the figures that signoff-15 recorded for both
levels. Slacks on paths through an SRAM, the power and the IR drop rest on
the SRAMs' typical-only models, so they are estimates.

| target | specification | signoff-15 (release 1.3) | signoff-13 (release 1.2) |
|---|---|---|---|
| core clock, ss 1.60 V 100 C | 12.5 ns (80 MHz), setup slack 0 | +0.249 ns (func, ss), every mode and corner met | +0.249 ns |
| hold, ss and ff, every mode | 0 | +0.046 ns (ff) | +0.046 ns |
| fabric clock | 20 ns | met in every mode and corner | met |
| scan shift and capture | 50 ns | met in every corner | met |
| frame throughput | at most 400 core cycles a frame | 384 (bench `workload`) | 384 |
| last probe to last estimate | at most 800 core cycles | 569 in `workload`, at most 752 in any run | 569 |
| workload power at tt | at most 140 mW | 128.84 mW (estimate) | 128.84 mW (runs/power-1.rst) |
| uncertainty, port budgets, drivers, loads, derates | as the specification's limits | sdc and constrained pass | pass |
| 2:1 outline, pins on the south edge in order | 2:1, about 215 pins | 2810 x 1405 um, 214 pins in order, unchanged (frozen check) | same |
| die area goal | at most 3,610,000 um2 | **3,948,050 um2**, the base's outline | **3,948,050 um2**; three arrangements at 2686 x 1343 um, one with turned macros, did not route (outline-2b, outline-3b, outline-4c) |
| starting utilization | 44% of the area left by macros and halos | **30.8%** (the base's floorplan) | **30.8%** (outline set by the macros) |
| static IR drop per rail | 3% | 0.34% (estimate) | 0.34% |
| RC correlation, 1,000 worst endpoints | 95% within 8%, mean within 3% | base flow's (not rerun by the ECO) | 100% within 8%, mean -0.99% |
| setup margin after placement | 10% (1.25 ns) | base flow's | +1.266 ns |
| setup margin after clock tree | 6% (0.75 ns) | base flow's | +1.274 ns |
| setup margin after global route | 3% (0.375 ns) | base flow's | +0.463 ns |
| slew, capacitance, fanout | Liberty and SDC limits | no miss | no miss |
| clock pin slew at tt | 150 ps | 149.5 ps | 149.5 ps |
| port clock skew | 0.5 ns | 0.159 ns (core clock, func, ss) | 0.159 ns |
| placement legality | no fault | pass | pass |
| placed instances | about 38,000 (ceiling 76,000) | 38,414 synthesized from the patched RTL (not placed); 52,990 in the finished design | 37,986 synthesized; 47,900 placed without taps and fill, 52,959 in the finished design |
| engine multipliers | 4 or 5, by the instance count nearest 38,000 | 4 | 4 (synthesis of 39694fe, em4-place-2, em5-place-2) |
| coverage | 90% of lines and branches | 98.6% and 97.6% (patched RTL and bench) | 98.6% and 97.9% |
| mutants | 85% of 30, 70% of 20 | 90% and 95% | 90% and 95% |
| DRC, LVS, antenna | no marker | pass | pass |
| hand-off views against flat timing | 2% | 21 of 21, worst 0.175% | 21 of 21, worst 0.175% |
| ECO: cells moved, removed, added; nets routed again | 0, 0, 31 to 34, at most 110 | 0, 0, 31, 89 | |
| ECO: views against release 1.2's | LEF equal, tables within 2% | LEF equal; **22 to 33 of 843 tables over 2%**, by 1.3 ps at most | |

Figures in bold miss their target. The planned size of about 38,000
instances counted synthesized cells only; the specification (section RTL
freeze) gives the size that the layout needs. Synthesis reads the layer RC
table and now runs with `-provable`, which keeps the synthesized netlist
provable against the RTL; with the RTL unchanged the synthesized count went
from 38,784 (signoff-11) to 37,986.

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

## What is closed and what is open

Closed for release 1.3 at commit d6ce03b (signoff-15):

- The specification of the ECO (doc/plan.rst, section Release 1.3: error
  counts that hold), the interface reference of the counters and VERSION,
  and the design review rows E1 to E6.
- The bench of release 1.3 as patches in `eco/`: a run of over 65,536
  framing errors read at 0xFFFF and across the wrap point, then frames equal
  to the model; a unit bench that drives DROPPED past 65,540 drops with
  FRAMES still wrapping; VERSION 0x00E4_0002 in every read. It failed on
  release 1.2's RTL and passes on the patched RTL, with coverage and mutants
  over their bars (doc/verification.rst, section Release 1.3).
- The logic delta, shown by proof to lie in the two counts and the two read
  data bits that capture `cfg_regs`' VERSION, and the proofs of the patched
  synthesized netlist against the patched RTL and of the ECO's netlist
  against it.
- The layout ECO on release 1.2's finished database: 31 cells, no cell of
  the base moved, resized or removed, no clock net routed again, 89 nets
  routed again, every corner checked; sign-off's frozen, slack, clocks,
  electrical, DRC, LVS and every other check pass at the ECO's level.
- Release 1.2's layout is rebuilt by make from the frozen sources, with the
  finished DEF of signoff-13.

Closed at commit 0d92a0b (signoff-13, release 1.2):

- The specification ([doc/plan.rst](doc/plan.rst)) with its floorplan, clock
  trees, power goal and the derivation of the main sizes and margins, the
  interface reference, the design review table, the verification plan and
  the integration notes (which describe release 1.2).
- The bit-exact model, the RTL with the clock gating of the power recovery
  (specification, section Clock gating after the freeze), and a bench of
  ten runs that passes on the RTL, on the synthesized and the final netlist
  from random starts, and in the simulator in four states. Coverage and
  mutants meet their bars. The SRAM wrappers' clock gates have a unit bench
  of their own, which `make test` runs.
- Equivalence of the synthesized and the placed netlist with the RTL, and
  sign-off's own equivalence and rtl checks on the routed netlist.
  Synthesis runs with `-provable`: the netlist that the recalibrated table
  gave without it (signoff-12) left 38 product bits of one multiplier
  undecided in the project's proof (runs/gated-closure.rst).
- Clock-domain crossings, constraints by mode, exceptions with reasons.
- Setup and hold in every mode and corner, DRC, LVS, antenna, taps, the
  power grid's connection, IR drop and the bench figures.
- The power goal: 128.84 mW against 140 (estimate). The breakdown before
  and after the gating is in runs/power-0.rst and runs/power-1.rst.
- The electrical limits: no slew, capacitance or fanout miss at any corner.
  The ECO now buffers input pins whose loads lie far away, long clock
  trunks, and long detoured routes, splits scan enable buffers evenly and
  clock leaves whose sinks lie far apart, gives far loads of tie cells a tie
  cell of their own, and runs its last pass twice (runs/gated-closure.rst).
- Clocks: every port register within 0.159 ns of its clock's mean (limit
  0.5 ns) and every clock pin under 150 ps at tt (149.5 ps at most).
- The stage margins after placement, clock tree and global route, and the
  RC correlation, with the layer table's capacitances at 90% of the derived
  values (specification, Technology and flow, section Layer RC).
- Placement legality, the floorplan check, the early tap check, the scan
  and unknown-output checks, and the hand-off views' own check on this
  layout (21 of 21, worst 0.175%).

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
- The views of release 1.3 against release 1.2's: the LEF is equal, but 27,
  33 and 22 of 843 timing tables at ss, tt and ff differ by more than 2%,
  setup and hold constraints near zero of `ahb_hwdata` and `scan_in`, by
  1.3 ps at most. Wires in the ECO's window run beside clock wires; four
  attempts narrowed the miss from 40 to 49 tables but did not close it
  (runs/eco-1.rst). It is on `signoff/pending` as `eco_view_arcs`.

Known weaknesses, not failures:

- The block has no spare cells, so any ECO is an all-layer ECO and metal
  fill is drawn again over the die.
- DROPPED's hold is simulated only on the RTL, in a unit bench that
  sign-off does not run; on the netlists it rests on the equivalence proofs.
- The ECO's FRAMING change relies on the synthesized carry chain reading
  bit 0 only in gates that reach bits 1 to 15; the layout script stops if
  that is not so, and the proofs check the result.
- The clock pin slew at tt passes by 0.5 ps (149.5 ps against 150): the
  ECO's leaf rule took two leaves to `clkbuf_8`, and taking larger leaves up
  too put 32 pins over (trial p4), so there is no room left in that rule.
- Hold at ff passes by 46 ps and setup by 0.249 ns (+0.125 and +0.795 ns
  in release 1.1).
- The global route is close to its limit with the gating: one clock buffer
  more (trial gate16), or more repair area after global routing (gate19),
  made it stop on congestion, so small changes upstream can break the flow
  (runs/clock-gating.rst). The channel between `u_mat2` and `u_mat1` is
  over capacity at global routing, and the router detours some of its nets
  round the die's edges; on signoff-12's routing three ECO chain nets of up
  to 2,584 um had no free stretch for a repeater along their routes and
  passed only after the last ECO pass routed them again
  (runs/signoff-12.rst).
- The ECO's rule for early port registers reads the late arrival at ss,
  not sign-off's middle of early and late, because its session holds two
  corners; on the released layout it added nothing, and on signoff-11's
  layout it took the port skew from 0.498 to 0.438 ns (trial e5).
- The flow's timing reads no slew on tie nets, which sign-off does; the ECO
  now gives far loads their own tie cell, but nothing in the flow checks
  tie nets as such.
- The lanes' operand registers still take every edge in the 15 unused of
  120 lane slots: gated, the equivalence check left 76 product bits
  undecided (eq5), and the saving was estimated at 0.16 mW. The capture
  registers of the SRAM wrappers are not gated either: their gates grew
  trees of about 40 buffers a macro in the channels (runs/clock-gating.rst).
- One mutant of the engine's load gates survives: the load gate's clock
  inverted, which the bench does not tell apart (doc/verification.rst).
- The turned arrangement (`FLOORPLAN_ARRANGEMENT = turned`) has no supply
  hook-up for its turned macros: the met5 straps over their ring sides were
  not drawn by the grid script tried, which was taken out again
  (runs/outline-4.rst, section Not done). The flow stops at the floorplan
  when that arrangement is chosen; its scripts are kept with the record.
- The top-level bench does not reach one case of the frame counts, a
  discard and a release in the same cycle; only a unit bench does, which
  `make test` runs but sign-off does not (doc/verification.rst, section
  Limits of the bench).

The RTL was frozen at commit 39694fe, with the outline derived in the
specification, section RTL freeze. The changes after the freeze are listed
there with their reasons: the frame counts of `cfg_regs` (ca211d4, for the
stage margins) and the clock gating of the power recovery (up to 0c09f12,
for the power goal).

## Releases

Release 1.3 is the ECO's layout of commit d6ce03b, signoff-15 in the
table above: release 1.2's layout rebuilt by make from the frozen sources,
with 31 cells added by `eco/layout.tcl`, which make both fields of ERRORS
hold at 0xFFFF and VERSION read 0x00E4_0002. Its release bars
(`signoff run signoff/ekf_tracker_eco1.toml --release`) were run on the
layout of signoff-15 and ended in SIGNOFF FAIL: 29 passed; failed: goals
(the die area goal alone). The layout of signoff-14 (commit 7418e28) came
first and passed its bars the same way, but more of its views' tables
moved, so it was replaced before hand-over. The views' comparison with
release 1.2 is open as well (section What is closed and what is open), so
release 1.3 is handed over as not signed off. What it changes for the chip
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

    git checkout d6ce03b   # release 1.3
    make eco-final         # release 1.2's layout, then the ECO: build/eco/final/
    make eco-views         # build/eco/views/: the views of release 1.3, with their check

    git checkout 0d92a0b   # release 1.2; a4735b6 for release 1.1, d34f343 for release 1.0
    make views             # build/views/: GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode
    make check-views       # the views against the layout they came from

The views and how to use them are described in
[doc/integration.rst](doc/integration.rst).

## Repository

| folder | content |
|---|---|
| `rtl/` | the Verilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench and the SRAM simulation models |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | generated cases, unit benches, and doctored inputs for the project's own checks |
| `constraints/` | SDC by mode (`func`, `shift`, `capture`) and for the layout flow |
| `flow/` | technology set-up and stage margins (`flow/tech/`, with the margin check), synthesis and layout stages, hook scripts and settings |
| `scripts/` | the project's own checks (floorplan, placement, RC correlation, scan shift, unknown outputs, hand-off views) and their doctored cases |
| `signoff/` | the sign-off configurations of the block and of its ECO level, the specification's limits and the open items |
| `eco/` | the patches, layout script, checks and make rules of release 1.3's ECO |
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
| `make synth` | synthesized netlist in `build/synth/` |
| `make place` | floorplan, power grid, scan and placement in `build/flow/place/` |
| `make final` | clock tree, routing, fill and GDS; DEF and GDS in `build/flow/final/` |
| `make views` | hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode) in `build/views/` |
| `make check-views` | the abstract against the finished DEF and each corner's Liberty against flat timing (2%), then nine doctored views |
| `make signoff` | everything from a clean checkout to GDS, the ECO of release 1.3 on it, the whole sign-off of both levels and the project's own checks |
| `make eco-src` | the frozen sources with the patches of `eco/` applied, in `build/eco/src/` |
| `make eco-final` | the patched RTL synthesized and the ECO on release 1.2's finished database; DEF and GDS in `build/eco/final/` |
| `make eco-views` | the hand-off views of release 1.3 in `build/eco/views/`, with their check |
| `make eco-picture` | the picture of the ECO's changed area |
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
equal to the RTL; and runs the early sign-off checks on the placed DEF. For
release 1.3 it applies the patches of `eco/`, checks the patched model's
cases and runs the patched unit benches and the ECO level's bench under
sign-off, proves the patched synthesized netlist equal to the patched RTL,
shows the logic delta by proof, and runs the doctored cases of the ECO's
own checks.
