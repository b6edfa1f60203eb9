# Rarotonga-EKF rotating-mode tracker

`ekf_tracker` is an extended Kalman filter that tracks the amplitude, phase,
frequency and growth rate of 12 rotating MHD mode slots of a tokamak from
frames of 64 magnetic probe samples. It is a hardened block for the plasma
magnetics controller, built on sky130 high-density cells (`sky130_fd_sc_hd`)
with nine sky130 SRAM macros, clocked at 80 MHz, and configured over an
AHB-Lite slave on a 50 MHz fabric clock. Every pin is on the south edge,
facing the chip's data spine.

![routed layout](doc/layout_routed.png)

The block is **not signed off**. The last whole sign-off run (signoff-2)
ended in SIGNOFF FAIL, and every miss is listed in `signoff/pending`.

## Targets and results

Figures from the whole sign-off run signoff-2 (layout of commit e9fd986,
sources of commit c11c969; RTL unchanged since the RTL freeze at 39694fe)
unless another run is named. Every run is in [runs/runs.csv](runs/runs.csv)
with a record in `runs/`. Slacks on paths through an SRAM, the power and the
IR drop rest on the SRAMs' typical-only models, so they are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, ss 1.60 V 100 C | 12.5 ns (80 MHz), setup slack 0 | worst setup slack -0.003 ns, 1 of 21,568 endpoints | signoff-2 |
| hold, ss and ff, every mode | 0 | +0.056 ns (ff) | signoff-2 |
| fabric clock | 20 ns | met in every mode and corner | signoff-2 |
| scan shift and capture | 50 ns | setup +8.2 ns or more, hold met | signoff-2 |
| frame throughput | at most 400 core cycles a frame | 384 | signoff-2 (bench `workload`) |
| last probe to last estimate | at most 800 core cycles | 569 in `workload`, 752 in any run | signoff-2, bench runs |
| uncertainty, port budgets, drivers, loads, derates | as the specification's limits | sdc and constrained pass | signoff-2 |
| 2:1 outline, pins on the south edge in order | 2:1, about 215 pins | 2810 x 1405 um, 214 pins in order | floorplan check, CI |
| starting utilization | 44% of the area left by macros and halos | 33.0% (outline set by the macros) | floorplan check |
| static IR drop per rail | 3% | 0.48% (estimate) | signoff-2 |
| RC correlation, 1,000 worst endpoints | 95% within 8%, mean within 3% | 100% within 8%, mean +1.72% | full-route-3 |
| setup margin after placement | 10% (1.25 ns) | -0.194 ns | full-route-3 |
| setup margin after clock tree | 6% (0.75 ns) | +1.047 ns | full-route-3 |
| setup margin after global route | 3% (0.375 ns) | -0.558 ns | full-route-3 |
| setup after extraction | 0 | -0.003 ns | signoff-2 |
| slew, capacitance, fanout | Liberty and SDC limits | 508 slew and 18 load misses at ss | signoff-2 |
| clock pin slew at tt | 150 ps | 768.6 ps at 125 of 8,793 pins | signoff-2 |
| placed instances | about 38,000 (ceiling 76,000) | 38,644 synthesized, 57,476 placed | signoff-2 |
| engine multipliers | 4 or 5, by the instance count nearest 38,000 | 4: 38,653 synthesized cells against 43,175 with 5; placed 64,377 against 68,920 before the function unit was made iterative | synthesis of 39694fe, em4-place-2, em5-place-2 |
| coverage | 90% of lines and branches | 98.7% and 98.1% | signoff-2 |
| mutants | 85% of 30, 70% of 20 | 93.3% and 90% | signoff-2 |
| DRC, LVS | no marker | deck clean; fill on wrong layers; VPWR opens | signoff-2 |
| power (workload, tt) | | 167.8 mW, 99.6 mW of it the macros (estimate) | signoff-2 |

Placed timing of the frozen RTL (run full-route-3, commit e9fd986, after
placement and repair, estimated wires, ideal clocks, one corner at a time):

| mode | ss setup WNS / TNS (ns) | ss hold WNS (ns) | ff setup WNS (ns) | ff hold WNS (ns) |
|---|---|---|---|---|
| func | -0.193 / -1.047 | +0.301 | +4.542 | +0.139 |
| shift | +8.365 / 0 | +0.119 | +11.379 | +0.051 |
| capture | +8.365 / 0 | +0.119 | +11.379 | +0.051 |

The placement goal of -0.625 ns is met. Start utilization is 33.0%, and the
placed cells take 42.1% of the area left by macros and halos (floorplan
check of the landing flow).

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
  scan (eight chains, shift simulated through every chain of the placed
  netlist), clock tree,
  routing with no router violation and no antenna violation, GDS and the
  hand-off views as make targets.
- IR drop, power, the bench figures and the goals.

Open, each in [signoff/pending](signoff/pending) with its figure:

- Setup at ss misses by 3 ps at one endpoint after extraction. The stage
  margins after placement and after global routing are missed.
- Slew and load misses on long nets at the SRAMs' input and capture
  registers, and clock slew over 150 ps at the input registers of
  `u_noise_ram`.
- Seven tie cells in rows without a tap above the top macros, and, in the
  placed design of the landing flow, cells beside the channel-mouth
  blockages over 15 um from a tap.
- Fill streamed to the wrong GDS layers in the signed layout (fixed in the
  flow since, not yet signed off) and VPWR opens whose cause is not yet
  found.
- The starting utilization is 33.0%, not 44%, because the macros set the
  outline.
- No ECO has been run on the routed database.

The RTL is frozen at commit 39694fe, with the outline derived in the
specification, section RTL freeze. The figures above come from the whole
sign-off run signoff-2 (layout of commit e9fd986, sources of commit c11c969)
and the flow runs named, all recorded in [runs/](runs/).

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
