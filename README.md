# Rarotonga-EKF rotating-mode tracker

`ekf_tracker` is an extended Kalman filter that tracks the amplitude, phase,
frequency and growth rate of 12 rotating MHD mode slots of a tokamak from
frames of 64 magnetic probe samples. It is a hardened block for the plasma
magnetics controller, built on sky130 high-density cells (`sky130_fd_sc_hd`)
with nine sky130 SRAM macros, clocked at 80 MHz, and configured over an
AHB-Lite slave on a 50 MHz fabric clock. Every pin is on the south edge,
facing the chip's data spine.

![routed layout of signoff-13](doc/layout_routed.png)

The block is **not signed off**: one goal is open. Release 1.2 is the
layout of commit 0d92a0b, whose closing run, signoff-13 (`make signoff` in
one call from a clean checkout), ended in SIGNOFF OPEN: 27 checks pass and
the goals check is open on the die area goal alone, which is listed in
`signoff/pending` with its figures. Every one of the project's own checks
passes on it, so `make signoff` exits 0. Release 1.2 gates the SRAM clocks
and the registers that hold most cycles, which takes the workload power
from 159.9 mW (release 1.1) to 128.8 mW, under the 140 mW goal (estimates on
the SRAMs' typical models). Its release bars are in section Releases.

The pictures are of signoff-13's layout, placed (`doc/layout_placed.png`)
and routed, made by `make picture` (`flow/picture.tcl`); those of earlier
releases are in their commits.

## Targets and results

Figures of signoff-13 (commit 0d92a0b, release 1.2) and, for comparison, of
signoff-8 (commit a4735b6, release 1.1), unless another run is named. Every
run is in [runs/runs.csv](runs/runs.csv) with a record in `runs/`, and
`runs/signoff.csv` holds the figures that signoff-13 recorded. Slacks on
paths through an SRAM, the power and the IR drop rest on the SRAMs'
typical-only models, so they are estimates.

| target | specification | signoff-13 (release 1.2) | signoff-8 (release 1.1) |
|---|---|---|---|
| core clock, ss 1.60 V 100 C | 12.5 ns (80 MHz), setup slack 0 | +0.249 ns (func, ss), every mode and corner met | +0.795 ns |
| hold, ss and ff, every mode | 0 | +0.046 ns (ff) | +0.125 ns |
| fabric clock | 20 ns | met in every mode and corner | met |
| scan shift and capture | 50 ns | met in every corner | met |
| frame throughput | at most 400 core cycles a frame | 384 (bench `workload`) | 384 |
| last probe to last estimate | at most 800 core cycles | 569 in `workload`, at most 752 in any run | 569 |
| workload power at tt | at most 140 mW | 128.84 mW (estimate; runs/power-1.rst) | **159.90 mW** |
| uncertainty, port budgets, drivers, loads, derates | as the specification's limits | sdc and constrained pass | pass |
| 2:1 outline, pins on the south edge in order | 2:1, about 215 pins | 2810 x 1405 um, 214 pins in order | same |
| die area goal | at most 3,610,000 um2 | **3,948,050 um2**; three arrangements at 2686 x 1343 um, one with turned macros, did not route (outline-2b, outline-3b, outline-4c) | same |
| starting utilization | 44% of the area left by macros and halos | **30.8%** (outline set by the macros) | 32.9% |
| static IR drop per rail | 3% | 0.34% (estimate) | 0.44% |
| RC correlation, 1,000 worst endpoints | 95% within 8%, mean within 3% | 100% within 8%, mean -0.99% | 100%, +2.01% |
| setup margin after placement | 10% (1.25 ns) | +1.266 ns | +1.375 ns |
| setup margin after clock tree | 6% (0.75 ns) | +1.274 ns | +1.211 ns |
| setup margin after global route | 3% (0.375 ns) | +0.463 ns | +0.453 ns |
| slew, capacitance, fanout | Liberty and SDC limits | no miss | no miss |
| clock pin slew at tt | 150 ps | 149.5 ps | 135.7 ps |
| port clock skew | 0.5 ns | 0.159 ns (core clock, func, ss) | 0.271 ns |
| placement legality | no fault | pass | pass |
| placed instances | about 38,000 (ceiling 76,000) | 37,986 synthesized; 47,900 placed without taps and fill, 52,959 in the finished design | 38,213; 53,495; 57,261 |
| engine multipliers | 4 or 5, by the instance count nearest 38,000 | 4 (synthesis of 39694fe, em4-place-2, em5-place-2) | 4 |
| coverage | 90% of lines and branches | 98.6% and 97.9% | same |
| mutants | 85% of 30, 70% of 20 | 90% and 95% | 93.3% and 95% |
| DRC, LVS, antenna | no marker | pass | pass |
| hand-off views against flat timing | 2% | 21 of 21, worst 0.175% | 21 of 21 |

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

## What is closed and what is open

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

Known weaknesses, not failures:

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
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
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
| `make signoff` | everything from a clean checkout to GDS, the whole sign-off and the project's own checks |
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
equal to the RTL; and runs the early sign-off checks on the placed DEF.
