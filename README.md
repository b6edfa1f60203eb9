# Rarotonga-EKF rotating-mode tracker

`ekf_tracker` is an extended Kalman filter that tracks the amplitude, phase,
frequency and growth rate of 12 rotating MHD mode slots of a tokamak from
frames of 64 magnetic probe samples. It is a hardened block for the plasma
magnetics controller, built on sky130 high-density cells (`sky130_fd_sc_hd`)
with nine sky130 SRAM macros, clocked at 80 MHz, and configured over an
AHB-Lite slave on a 50 MHz fabric clock. Every pin is on the south edge,
facing the chip's data spine.

![routed layout](doc/layout_routed.png)

The block is **not signed off**. The last whole sign-off run (signoff-5,
`make signoff` in one call from a clean checkout of commit 98caae1) ended in
SIGNOFF OPEN: 27 checks pass, including DRC, LVS, setup and hold in every
mode and corner, and the two that fail, electrical limits and one port skew,
are listed with their figures in `signoff/pending`.

## Targets and results

Figures from the whole sign-off run signoff-5 (commit 98caae1; RTL unchanged
since the RTL freeze at 39694fe) unless another run is named. Every run is
in [runs/runs.csv](runs/runs.csv) with a record in `runs/`, and
`runs/signoff.csv` holds the figures that signoff-5 recorded. Slacks on
paths through an SRAM, the power and the IR drop rest on the SRAMs'
typical-only models, so they are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, ss 1.60 V 100 C | 12.5 ns (80 MHz), setup slack 0 | worst setup slack +0.682 ns (every mode and corner met) | signoff-5 |
| hold, ss and ff, every mode | 0 | +0.093 ns (ff) | signoff-5 |
| fabric clock | 20 ns | met in every mode and corner | signoff-5 |
| scan shift and capture | 50 ns | met in every corner | signoff-5 |
| frame throughput | at most 400 core cycles a frame | 384 | signoff-5 (bench `workload`) |
| last probe to last estimate | at most 800 core cycles | 569 in `workload`, 752 in any run | signoff-5, bench runs |
| uncertainty, port budgets, drivers, loads, derates | as the specification's limits | sdc and constrained pass | signoff-5 |
| 2:1 outline, pins on the south edge in order | 2:1, about 215 pins | 2810 x 1405 um, 214 pins in order | floorplan check, CI |
| starting utilization | 44% of the area left by macros and halos | 33.0% (outline set by the macros) | floorplan check |
| static IR drop per rail | 3% | 0.43% (estimate) | signoff-5 |
| RC correlation, 1,000 worst endpoints | 95% within 8%, mean within 3% | 100% within 8%, mean +2.06% | signoff-5 own checks |
| setup margin after placement | 10% (1.25 ns) | -0.068 ns | signoff-5 own checks |
| setup margin after clock tree | 6% (0.75 ns) | +0.848 ns | signoff-5 own checks |
| setup margin after global route | 3% (0.375 ns) | +0.228 ns | signoff-5 own checks |
| slew, capacitance, fanout | Liberty and SDC limits | 71 slew and 1 load misses at ss, 7 and 1 at tt, none at ff | signoff-5 |
| clock pin slew at tt | 150 ps | met at every clock pin | signoff-5 |
| port clock skew | 0.5 ns | 0.507 ns at one of 742 port registers (core clock, ss) | signoff-5 |
| placed instances | about 38,000 (ceiling 76,000) | 38,644 synthesized, 48,449 placed without taps and fill | signoff-5, floorplan check |
| engine multipliers | 4 or 5, by the instance count nearest 38,000 | 4: 38,653 synthesized cells against 43,175 with 5; placed 64,377 against 68,920 before the function unit was made iterative | synthesis of 39694fe, em4-place-2, em5-place-2 |
| coverage | 90% of lines and branches | 98.7% and 98.1% | signoff-5 |
| mutants | 85% of 30, 70% of 20 | 93.3% and 90% | signoff-5 |
| DRC, LVS | no marker | DRC and LVS pass | signoff-5 |
| power (workload, tt) | | 159.6 mW (estimate) | signoff-5 |

Sign-off history (records in `runs/`):

| run | commit | verdict | setup / hold (ns) | slew and load misses, ss |
|---|---|---|---|---|
| signoff-2 | c11c969 | FAIL: placement, drc, lvs, slack, clocks, electrical | -0.003 / +0.056 | 508 / 18 |
| signoff-3 | bc29423 | FAIL: drc, lvs (fill layers), clocks; open electrical | +0.381 / +0.100 | 161 / 7 |
| signoff-4 | 2335457 | OPEN: clocks (port skew), electrical | +0.895 / +0.086 | 147 / 1 |
| signoff-5 | 98caae1 | OPEN: clocks (port skew), electrical | +0.682 / +0.093 | 71 / 1 |

## What is closed and what is open

Closed:

- The specification ([doc/plan.rst](doc/plan.rst)), the interface reference
  and the design review table, with each finding covered by a bench run or a
  flow check ([doc/design_review.rst](doc/design_review.rst)).
- The bit-exact model, the RTL, and a bench of ten runs that passes on the
  RTL, on the synthesized and the final netlist from random starts, and in
  the simulator in four states. Coverage and mutants meet their bars.
- Equivalence of the synthesized and the placed netlist with the RTL, and
  sign-off's own equivalence and rtl checks on the routed netlist.
- Clock-domain crossings, constraints by mode, exceptions with reasons.
- Technology set-up, layer RC table (correlated), floorplan, power grid,
  taps in every row stretch, scan (eight chains, shift simulated through
  every chain of the placed netlist), clock tree, routing, a two-pass ECO on
  the routed database as a make stage, GDS and the hand-off views as make
  targets.
- Setup and hold in every mode and corner, DRC, LVS, antenna, taps, IR
  drop, power, clock pin slew, the bench figures and the goals.
- `make signoff` runs from a clean checkout to the verdict in one call.

Open, each in [signoff/pending](signoff/pending) with its figure:

- Slew and load limits at ss and tt (none at ff): 71 slew misses at ss, on
  the clock tree's heavily loaded trunks (27 pins), the scan enable trunk
  inputs (13), long nets into the `u_mat2` input registers and a few repair
  buffers, and one SRAM read pin of `u_noise_ram` at 29.7 fF against
  27.6 fF (review finding R6).
- Clock skew at the ports: one `u_mat2` capture register is clocked
  0.507 ns after the mean of the port registers, against 0.5 ns.
- The setup margins after placement (-0.068 ns against 1.25 ns) and after
  global routing (+0.228 ns against 0.375 ns) are missed; the tree's is met.
- The configuration registers lie north of the die's middle, not by the pin
  row (floorplan check item `unit_placement`): the region that held them
  there made global routing fail.
- The starting utilization is 33.0%, not 44%, because the macros set the
  outline.

The RTL is frozen at commit 39694fe, with the outline derived in the
specification, section RTL freeze. The figures above come from the whole
sign-off run signoff-5 (commit 98caae1) and the runs named, all recorded in
[runs/](runs/).

## Repository

| folder | content |
|---|---|
| `rtl/` | the Verilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench and the SRAM simulation models |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | generated cases, unit benches, and doctored inputs for the project's own checks |
| `constraints/` | SDC by mode (`func`, `shift`, `capture`) and for the layout flow |
| `flow/` | technology set-up, synthesis and layout stages, hook scripts and settings |
| `scripts/` | the project's own checks (floorplan, stage margins, RC correlation, scan shift, unknown outputs) |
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
| `make signoff` | everything from a clean checkout to GDS, the whole sign-off and the project's own checks |
| `make bench` | the testbench on the RTL through `signoff run --only lock,design,bench` |
| `make cases` | regenerates `tests/cases/` from the model |

The test command is `make test`. It checks that the committed cases match the
model; runs the bench, coverage and mutants under sign-off; takes the design
through placement and holds it to its constraints, legality and supply
connection; holds the placed design to the floorplan and scan targets; checks
that no control output is unknown after reset; proves the placed netlist
equal to the RTL; and runs the early sign-off checks on the placed DEF.
