# Rarotonga-EKF rotating-mode tracker

`ekf_tracker` is an extended Kalman filter that tracks the amplitude, phase,
frequency and growth rate of 12 rotating MHD mode slots of a tokamak from
frames of 64 magnetic probe samples. It is a hardened block for the plasma
magnetics controller, built on sky130 high-density cells (`sky130_fd_sc_hd`)
with nine sky130 SRAM macros, clocked at 80 MHz, and configured over an
AHB-Lite slave on a 50 MHz fabric clock. Every pin is on the south edge,
facing the chip's data spine.

![routed layout of signoff-6](doc/layout_routed.png)

The block is **not signed off**. Release 1.0 is commit d34f343, and its
whole sign-off run (signoff-6, `make signoff` in one call from a clean
checkout of that commit) ended in SIGNOFF FAIL: 25 checks pass, including
setup and hold in every mode and corner, DRC, LVS, antenna, IR drop and the
bench; placement fails on five tie cells in the region placement check;
clock skew at the ports, slew limits and the die area goal are open with
their figures in `signoff/pending`. The release bars (`signoff run
--release`) were run on the same layout and are not met (section Release
1.0).

## Targets and results

Figures from the release run signoff-6 (commit d34f343; RTL unchanged since
the RTL freeze at 39694fe) unless another run is named. Every run is in
[runs/runs.csv](runs/runs.csv) with a record in `runs/`, and
`runs/signoff.csv` holds the figures that signoff-6 recorded. Slacks on
paths through an SRAM, the power and the IR drop rest on the SRAMs'
typical-only models, so they are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, ss 1.60 V 100 C | 12.5 ns (80 MHz), setup slack 0 | worst setup slack +0.481 ns (every mode and corner met) | signoff-6 |
| hold, ss and ff, every mode | 0 | +0.090 ns (ff) | signoff-6 |
| fabric clock | 20 ns | met in every mode and corner | signoff-6 |
| scan shift and capture | 50 ns | met in every corner | signoff-6 |
| frame throughput | at most 400 core cycles a frame | 384 | signoff-6 (bench `workload`) |
| last probe to last estimate | at most 800 core cycles | 569 in `workload`, 752 in any run | signoff-6, bench runs |
| uncertainty, port budgets, drivers, loads, derates | as the specification's limits | sdc and constrained pass | signoff-6 |
| 2:1 outline, pins on the south edge in order | 2:1, about 215 pins | 2810 x 1405 um, 214 pins in order | signoff-6 floorplan check |
| die area goal | at most 3,610,000 um2 | 3,948,050 um2; two smaller arrangements did not route without overflow | outline-2b, outline-3b |
| starting utilization | 44% of the area left by macros and halos | 33.0% (outline set by the macros) | signoff-6 floorplan check |
| static IR drop per rail | 3% | 0.44% (estimate) | signoff-6 |
| RC correlation, 1,000 worst endpoints | 95% within 8%, mean within 3% | 100% within 8%, mean +2.02% | signoff-6 own checks |
| setup margin after placement | 10% (1.25 ns) | +1.453 ns | signoff-6 own checks |
| setup margin after clock tree | 6% (0.75 ns) | +1.268 ns | signoff-6 own checks |
| setup margin after global route | 3% (0.375 ns) | -0.124 ns | signoff-6 own checks |
| slew, capacitance, fanout | Liberty and SDC limits | 77 slew misses at ss, 13 at tt, none at ff; no load miss | signoff-6 |
| clock pin slew at tt | 150 ps | 139 ps at worst | signoff-6 |
| port clock skew | 0.5 ns | 0.693 ns at 7 of 742 port registers (core clock, ss) | signoff-6 |
| placement legality | no fault | 5 tie cells fail the region placement check | signoff-6 |
| placed instances | about 38,000 (ceiling 76,000) | 38,644 synthesized, 51,721 placed without taps and fill | signoff-6 |
| engine multipliers | 4 or 5, by the instance count nearest 38,000 | 4: 38,653 synthesized cells against 43,175 with 5 | synthesis of 39694fe, em4-place-2, em5-place-2 |
| coverage | 90% of lines and branches | 98.7% and 98.1% | signoff-6 |
| mutants | 85% of 30, 70% of 20 | 93.3% and 95% | signoff-6 |
| DRC, LVS, antenna | no marker | pass | signoff-6 |
| power (workload, tt) | | 160.7 mW (estimate) | signoff-6 |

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

## What is closed and what is open

Closed at the release commit:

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
- Setup and hold in every mode and corner, DRC, LVS, antenna, taps, IR drop,
  power, clock pin slew and the bench figures.
- The floorplan check (20 of 20 items, `unit_placement` among them), the
  early tap check (the rows under hard blockages are cut out), the setup
  margins after placement and after the tree, the RC correlation, the scan
  and unknown-output checks.
- Hand-off views from `make views` with their own check (`make
  check-views`), and the technology set-up, wire table and stage margins
  packed for other blocks (`flow/tech/block.mk`).
- `make signoff` runs from a clean checkout to the verdict in one call.

Open, each in [signoff/pending](signoff/pending) with its figure:

- Placement legality: five tie cells in the top rows of the noise memory's
  and the ring's east fence strips fail sign-off's region placement check,
  though they lie inside their fence boxes. The cause is eight whole row
  levels that the cut of the rows under hard blockages removed; a row kept
  on every level is the fix, shown on the sign-off's database but not yet
  made in the flow (runs/signoff-6.rst).
- Clock skew at the ports: 0.693 ns at seven registers below the engine's
  clock gate, whose output net reaches its root buffers at 0.99 ns of slew.
- Slew limits at ss and tt: 77 and 13 pins, about 45 of them on the scan
  enable tree and 16 on the noise memory's input register enable net.
- The setup margin after global routing (-0.124 ns against 0.375 ns, at the
  `u_mat2` input register enables).
- The die area goal: 3,948,050 um2 against 3,610,000 after three
  arrangements; the height of the stacked macros and their channels limits
  it.
- The starting utilization is 33.0%, not 44%, because the macros set the
  outline.

The RTL is frozen at commit 39694fe, with the outline derived in the
specification, section RTL freeze.

## Release 1.0

Release 1.0 is commit d34f343. Its whole sign-off run is signoff-6
(runs/signoff-6.rst), `make signoff` in one call from a clean checkout of
that commit, with the verdict SIGNOFF FAIL given above. The release bars
(`signoff run signoff/ekf_tracker.toml --release`, in which nothing may be
open) were run on the same layout and ended in SIGNOFF FAIL: 26 passed;
failed: placement, clocks, electrical, goals. Release 1.0 is therefore
handed over as not signed off, with every open item named above and in
`signoff/pending`.

Every view is rebuilt from the release commit with:

    git checkout d34f343
    make views          # build/views/: GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode
    make check-views    # the views against the layout they came from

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
model; runs the bench, coverage and mutants under sign-off; takes the design
through placement and holds it to its constraints, legality and supply
connection; holds the placed design to the floorplan and scan targets; checks
that no control output is unknown after reset; proves the placed netlist
equal to the RTL; and runs the early sign-off checks on the placed DEF.
