# Rarotonga-EKF rotating-mode tracker

`ekf_tracker` is an extended Kalman filter that tracks the amplitude, phase,
frequency and growth rate of 12 rotating MHD mode slots of a tokamak from
frames of 64 magnetic probe samples. It is a hardened block for the plasma
magnetics controller, built on sky130 high-density cells (`sky130_fd_sc_hd`)
with nine sky130 SRAM macros, clocked at 80 MHz, and configured over an
AHB-Lite slave on a 50 MHz fabric clock. Every pin is on the south edge,
facing the chip's data spine.

![routed layout of signoff-8](doc/layout_routed.png)

The block is **not signed off**: one goal of the specification is missed.
Its closing run, signoff-10 (`make signoff` in one call from a clean
checkout of commit dd72aa5), rebuilt the layout of signoff-8 (commit
a4735b6) bit for bit and ended, as signoff-8 did, in SIGNOFF OPEN: 28
checks pass, none fails, and only the goals check is open, on the die area
goal, which four arrangements of the floorplan have not met (listed in
`signoff/pending` with the limit that they show).
Setup and hold in every mode and corner, clocks (port skew and clock pin
slew), electrical limits, placement, DRC, LVS, antenna, IR drop and the
bench pass, and so do the project's own checks, the stage margins and the
RC correlation among them. Release 1.1 is this layout, handed over as not
signed off (section Releases below). The pictures are of signoff-8's
layout, placed (`doc/layout_placed.png`) and routed, made by `make picture`
(`flow/picture.tcl`).

## Targets and results

Figures from signoff-8 (commit a4735b6) unless another run is named; its
layout is that of closure-13 (runs/closure.rst). signoff-9 (331a67d) and
the closing run signoff-10 (dd72aa5) rebuilt the same finished DEF and
gave the same figures (runs/signoff-9.rst). Every run is
in [runs/runs.csv](runs/runs.csv) with a record in `runs/`, and
`runs/signoff.csv` holds the figures that signoff-8 recorded. Slacks on
paths through an SRAM, the power and the IR drop rest on the SRAMs'
typical-only models, so they are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, ss 1.60 V 100 C | 12.5 ns (80 MHz), setup slack 0 | worst setup slack +0.795 ns (func, ss) (every mode and corner met) | signoff-8 |
| hold, ss and ff, every mode | 0 | +0.125 ns (a scan shift path between engine registers at ff, in every mode) | signoff-8 |
| fabric clock | 20 ns | met in every mode and corner | signoff-8 |
| scan shift and capture | 50 ns | met in every corner | signoff-8 |
| frame throughput | at most 400 core cycles a frame | 384 | signoff-8 (bench `workload`) |
| last probe to last estimate | at most 800 core cycles | 569 in `workload`, 752 in any run | signoff-8; signoff-6, bench runs |
| uncertainty, port budgets, drivers, loads, derates | as the specification's limits | sdc and constrained pass | signoff-8 |
| 2:1 outline, pins on the south edge in order | 2:1, about 215 pins | 2810 x 1405 um, 214 pins in order | signoff-8 floorplan check |
| die area goal | at most 3,610,000 um2 | 3,948,050 um2; three arrangements at 2686 x 1343 um, one with turned macros, did not route | outline-2b, outline-3b, outline-4c |
| starting utilization | 44% of the area left by macros and halos | 32.9% (outline set by the macros) | signoff-8 floorplan check |
| static IR drop per rail | 3% | 0.44% (estimate) | signoff-8 |
| RC correlation, 1,000 worst endpoints | 95% within 8%, mean within 3% | 100% within 8%, mean +2.01% | signoff-8 own checks |
| setup margin after placement | 10% (1.25 ns) | +1.375 ns | signoff-8 own checks |
| setup margin after clock tree | 6% (0.75 ns) | +1.211 ns | signoff-8 own checks |
| setup margin after global route | 3% (0.375 ns) | +0.453 ns | signoff-8 own checks |
| slew, capacitance, fanout | Liberty and SDC limits | no miss at any corner (worst read pin load 16.06 fF against 27.56) | signoff-8 |
| clock pin slew at tt | 150 ps | 135.7 ps at worst | signoff-8 |
| port clock skew | 0.5 ns | 0.271 ns (core clock, ss); no port register over | signoff-8 |
| placement legality | no fault | pass | signoff-8 |
| placed instances | about 38,000 (ceiling 76,000) | 38,213 synthesized; 53,495 placed without taps and fill (floorplan check), 57,261 placed in the finished design (sign-off's count) | signoff-8 |
| engine multipliers | 4 or 5, by the instance count nearest 38,000 | 4: 38,653 synthesized cells against 43,175 with 5 | synthesis of 39694fe, em4-place-2, em5-place-2 |
| coverage | 90% of lines and branches | 98.6% and 97.9% | signoff-8 |
| mutants | 85% of 30, 70% of 20 | 93.3% and 95% | signoff-8 |
| DRC, LVS, antenna | no marker | pass | signoff-8 |
| power (workload, tt) | | 159.9 mW (estimate) | signoff-8 |

The planned size of about 38,000 instances counted synthesized cells only;
the specification (section RTL freeze) gives the size that the layout needs.

Sign-off history (records in `runs/`):

| run | commit | verdict | setup / hold (ns) | slew and load misses, ss |
|---|---|---|---|---|
| signoff-2 | c11c969 | FAIL: placement, drc, lvs, slack, clocks, electrical | -0.003 / +0.056 | 508 / 18 |
| signoff-3 | bc29423 | FAIL: drc, lvs (fill layers), clocks; open electrical | +0.381 / +0.100 | 161 / 7 |
| signoff-4 | 2335457 | OPEN: clocks (port skew), electrical | +0.895 / +0.086 | 147 / 1 |
| signoff-5 | 98caae1 | OPEN: clocks (port skew), electrical | +0.682 / +0.093 | 71 / 1 |
| signoff-6 (release 1.0) | d34f343 | FAIL: placement (5 tie cells); open: clocks (port skew), electrical, goals (die area) | +0.481 / +0.090 | 77 / 0 |
| signoff-7 | f961166 | OPEN: clocks (port skew), electrical, goals (die area) | +0.558 / +0.076 | 6 / 1 |
| signoff-8 | a4735b6 | OPEN: goals (die area) | +0.795 / +0.125 | 0 / 0 |
| signoff-9 | 331a67d | OPEN: goals (die area); layout of signoff-8 | +0.795 / +0.125 | 0 / 0 |
| signoff-10 | dd72aa5 | OPEN: goals (die area); layout of signoff-8 | +0.795 / +0.125 | 0 / 0 |

## What is closed and what is open

Closed at commit a4735b6 (signoff-8), and rebuilt unchanged at dd72aa5
(signoff-10):

- The specification ([doc/plan.rst](doc/plan.rst)) with its floorplan, clock
  trees and the derivation of the main sizes and margins, the interface
  reference, the design review table, the verification plan and the
  integration notes.
- The bit-exact model, the RTL, and a bench of ten runs that passes on the
  RTL, on the synthesized and the final netlist from random starts, and in
  the simulator in four states. Coverage and mutants meet their bars.
- Equivalence of the synthesized and the placed netlist with the RTL, and
  sign-off's own equivalence and rtl checks on the routed netlist.
- Clock-domain crossings, constraints by mode, exceptions with reasons.
- Setup and hold in every mode and corner, DRC, LVS, antenna, taps, the
  power grid's connection, IR drop, power and the bench figures.
- Clocks: every port register within 0.271 ns of its clock's mean (limit
  0.5 ns) and every clock pin under 150 ps at tt.
- Electrical limits: no slew, load or fanout miss at any corner. The ECO on
  the routed database gives fence registers' scan enable leaves leaves of
  their own inside the fences, splits long scan enable nets, buffers long
  nets with chains of repeaters whose segments it keeps under 562 um, and
  puts every new cell on a free stretch of row (runs/closure.rst,
  runs/eco.rst).
- The stage margins after placement (+1.375 ns), after the clock tree
  (+1.211 ns) and after global route (+0.453 ns), and the RC correlation
  (100% within 8%, mean +2.01%).
- Placement legality, the floorplan check, the early tap check, the scan
  and unknown-output checks.
- Hand-off views from `make views` with their own check (`make
  check-views`), and the technology set-up, wire table and stage margins
  packed for other blocks (`flow/tech/block.mk`).
- `make signoff` runs from a clean checkout to the verdict in one call.

Open (the first two in [signoff/pending](signoff/pending) with their figures):

- The die area goal: 3,948,050 um2 against 3,610,000 after four
  arrangements. In the goal's 1321.92 um of rows, three stacked macros
  leave 72.3 um for every channel of data nets, and a band of five turned
  macros leaves a 187 um strip as the only east-west path, which 650 to 830
  nets cross against 550 tracks, so global routing failed (runs/outline-2.rst,
  runs/outline-3.rst, runs/outline-4.rst, and the specification, section
  Outline). The first arrangement stays the floorplan of the block.
- The starting utilization is 32.9%, not 44%, because the macros set the
  outline.
- The release bars, run on the closing layout, fail on the die area goal
  alone (section Releases).

Known weaknesses, not failures:

- The port skew passes without a change aimed at it. The tree stage now
  reports the port registers against their clock's mean: at ss on
  estimated wires every one but `u_mat2/addr0_q[7]` (+0.319 ns) lies
  within 0.15 ns of it. Moving that register at the tree stage made the
  margin after global routing swing between +0.103 and +0.732 ns and left
  shorts at `u_mat2` in every routed trial, so the tree is still not built
  to balance the port registers, and a later layout change can bring the
  miss of signoff-7 back (runs/port-skew.rst).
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
specification, section RTL freeze. One change followed, at ca211d4, for
the stage margins' report: the frame counts of `cfg_regs` keep their
function and take the late stream inputs through a choice rather than a
sum (specification, section RTL freeze, Change after the freeze).

## Releases

Release 1.1 is the layout of commit a4735b6, signoff-8 above. Later
commits leave that layout unchanged (signoff-9 and signoff-10 rebuilt the
same finished DEF). They add the scripts of the turned arrangement that
was tried and not adopted, the tree stage's report of the port registers,
the host path's unit benches in `make test`, and documents and records,
among them the integration notes, which describe release 1.1. No release
2.0 was made, because no arrangement in the goal's outline routes. The release bars of release 1.1
(`signoff run signoff/ekf_tracker.toml --release`, in which nothing may be
open) were run on the layout of signoff-8 and ended in SIGNOFF FAIL: 29
passed; failed: goals (the die area goal alone). Release 1.1 is therefore
handed over as not signed off.

Release 1.0 is commit d34f343. Its whole sign-off run is signoff-6
(runs/signoff-6.rst), `make signoff` in one call from a clean checkout of
that commit, which ended in SIGNOFF FAIL (25 passed; failed: placement;
open: clocks, electrical, goals). Its release bars ended in SIGNOFF FAIL:
26 passed; failed: placement, clocks, electrical, goals.

Every view is rebuilt from a commit with:

    git checkout a4735b6   # or d34f343 for release 1.0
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
benches of the host path (`tests/host/run.sh`); takes the design
through placement and holds it to its constraints, legality and supply
connection; holds the placed design to the floorplan and scan targets; checks
that no control output is unknown after reset; proves the placed netlist
equal to the RTL; and runs the early sign-off checks on the placed DEF.
