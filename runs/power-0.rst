Power breakdown of release 1.1
==============================

The workload figure of the released layout is 159.9 mW at tt, against the
goal of at most 140 mW. This record splits that figure by macro, unit and
clock tree before anything is changed, and estimates what each planned
clock gating fix removes. Every figure comes from signoff-10, the clean run
of commit dd72aa5 that rebuilt signoff-8's layout bit for bit: its
``power/instances.tsv`` and ``report.json``, the finished netlist and the
SRAM Liberty files of ``build/tech``. The macro duties come from a run of
the top-level bench's workload with the access monitor of ``tests/power``.
The SRAMs have typical models only, so every figure here is an estimate.
Sign-off's activity comes from a run without cell delays, so glitch power
is left out as well.

The tables below are printed by ``scripts/power_breakdown.py``, with
like rows merged in a few of them::

    make -f tests/power/Makefile macro-access
    python3 scripts/power_breakdown.py --signoff build/signoff/ekf_tracker \
        --netlist build/flow/finish/ekf_tracker.v --limits signoff/ekf_tracker.limits.toml \
        --liberty build/tech/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
        --liberty build/tech/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
        --accesses build/power/macro_access.log --program rtl/engine_program.vh

The netlist is the one that the finishing stage wrote beside its DEF,
which has the same SHA-256 as the DEF of ``build/flow/final``. It leaves
out fill, tap and diode cells. The script
accepts only those as missing, and their power in the table is zero.

The figure
----------

The sign-off configuration adds a fixed 9 mW to each 512x32 macro and 6 mW
to the ring, 78 mW in all, which ``instances.tsv`` does not hold. The rest
is the macros' Liberty power and the logic.

============================  ======
part                          mW
============================  ======
fixed macro power (9 macros)  78.00
macros, Liberty               21.61
logic                         60.29
total                         159.90
============================  ======

The macros' Liberty power is almost entirely clock pin energy, which the
kit's model charges on every edge whether the port is selected or not:
13.81 pJ an edge on a 512x32 port and 9.59 pJ on the 256x32, the same in
``build/tech`` and in the kit. At two edges a cycle at 80 MHz that is
2.209 mW and 1.534 mW a port. The script checks that each macro's internal
power equals its clocked ports' share. Only the state RAM clocks port 1.

===========  ========  ===========================  ==========
macro        fixed mW  clock ports, mW              Liberty mW
===========  ========  ===========================  ==========
u_mat0..5    9 each    clk0 2.209                   2.230 to 2.234 each
u_state_ram  9         clk0 2.209, clk1 2.209       4.442
u_noise_ram  9         clk0 2.209                   2.231
u_ring_ram   6         clk0 1.534                   1.548
all          78.00     21.418                       21.61
===========  ========  ===========================  ==========

The logic by unit and by sign-off's groups follows. Clock buffers on clock
nets are counted in the clock tree, and clock gates in their own unit. The
groups add up to the report's 17.46, 23.95 and 18.88 mW within 0.01 mW.

==================================  ======  =====  ==========  =============  =====
unit                                cells   clock  sequential  combinational  total
==================================  ======  =====  ==========  =============  =====
projection array                    5024    0.01   1.84        1.90           3.75
engine: value chains, first places  2220    0.00   9.33        0.00           9.33
engine: value chains, later places  1368    0.00   0.19        0.00           0.19
engine: lane multipliers            9481    0.00   1.76        3.42           5.18
engine: lanes, other                10183   0.00   2.47        4.31           6.78
engine: operand selects             4252    0.00   0.00        1.16           1.16
engine: function unit               4677    0.00   0.81        0.94           1.75
engine: measurement queue           220     0.00   0.87        0.00           0.87
engine: the rest                    1958    0.00   0.35        0.95           1.30
host: AHB slave                     195     0.00   0.14        0.01           0.15
host: FIFOs                         784     0.00   1.17        0.02           1.19
host: configuration registers       806     0.00   0.47        0.00           0.47
host: memory host                   998     0.00   0.34        0.56           0.90
probe input                         1581    0.04   0.19        0.03           0.26
output unit                         4077    0.03   1.13        0.19           1.35
wrappers: capture stage             288     0.00   1.17        0.00           1.17
wrappers: input stage               396     0.00   1.69        0.00           1.69
wrappers: other cells               598     0.00   0.00        0.49           0.49
reset synchronizers                 120     0.00   0.02        0.00           0.02
fill, taps and diodes               106699  0.00   0.00        -0.00          -0.00
top level: repair and port buffers  6963    0.00   0.00        4.91           4.91
clock tree buffers                  918     17.38  0.00        0.00           17.38
all logic                           163806  17.45  23.95       18.89          60.29
==================================  ======  =====  ==========  =============  =====

Two groups make up 44% of the logic: the clock tree (17.38 mW) and the
first places of the engine's value chains (9.33 mW). A first place is a
flop with an enable that loads once in the 30 slots of an interval but
takes every clock edge. The later places already sit behind the chain
gate and draw 0.19 mW for 1,368 flops. The wrappers' flops draw 2.86 mW
beside the macros' 21.6 mW. The top level holds only repair and port
buffers besides the clock tree.

The clock tree
--------------

The tree has 918 buffers, all ``clkbuf_4``, ``_8`` and ``_16``, and draws
17.38 mW, 10.9% of the figure. A buffer counts as a leaf where it drives a
flop, macro or gate clock pin, and as trunk otherwise. The leaves draw
12.16 mW, 2.29 uW for each of the 5,309 sinks that they drive directly.

==========  ===================================  =======  ============  ======
clock       part                                 buffers  sinks driven  mW
==========  ===================================  =======  ============  ======
core_clk    root and trunk                       137      0             4.204
core_clk    leaves                               526      5309          12.162
core_clk    under u_engine/u_chain_gate          78       1368          0.096
core_clk    under u_est_out/g_entry[*].u_gate    65       768           0.003
core_clk    under u_est_out/u_out_gate           5        65            0.003
core_clk    under u_probe_in/u_fifo gates        53       656           0.005
core_clk    under u_proj_array/u_mac_gate        20       360           0.433
fabric_clk  root and trunk                       9        0             0.200
fabric_clk  leaves                               25       278           0.274
==========  ===================================  =======  ============  ======

=========  =====  =====  =========
cell       count  mW     % of tree
=========  =====  =====  =========
clkbuf_4   34     0.325  1.9
clkbuf_8   424    8.025  46.2
clkbuf_16  460    9.033  52.0
=========  =====  =====  =========

The core clock reaches its 8,526 sinks (8,516 flops and 10 macro ports)
through 8 to 10 cells, 9.08 on average (748 at 8, 6,314 at 9, 1,464 at
10). The fabric clock reaches its 278 flops through 5. The 31 clock gates
draw 0.07 mW together.

===================================  =====  ==========
gate                                 gates  sinks each
===================================  =====  ==========
u_engine/u_chain_gate                1      1368
u_proj_array/u_mac_gate              1      360
u_est_out/u_out_gate                 1      65
u_est_out/g_entry[*].u_gate          12     64
u_probe_in/u_fifo/g_entry[*].u_gate  16     41
===================================  =====  ==========

Flops behind a gate
-------------------

Each flop's clock pin is traced back through buffers to a clock gate or to
the port. 37% of the flops are behind a gate, but they draw only 1.28 mW
of the 23.95 mW of flop power. The ungated rest is where the logic's
saving lies.

==================================  =====  =====  =======  =======  =============
unit                                flops  gated  % gated  flop mW  gated flop mW
==================================  =====  =====  =======  =======  =============
projection array                    547    360    66       1.84     1.06
engine: value chains, first places  2218   0      0        9.33     0.00
engine: value chains, later places  1368   1368   100      0.19     0.19
engine: lane multipliers            384    0      0        1.76     0.00
engine: lanes, other                616    0      0        2.47     0.00
engine: function unit               193    0      0        0.81     0.00
engine: measurement queue           220    0      0        0.87     0.00
engine: the rest                    88     0      0        0.35     0.00
host: AHB slave                     58     0      0        0.14     0.00
host: FIFOs                         380    0      0        1.17     0.00
host: configuration registers       125    0      0        0.47     0.00
host: memory host                   88     0      0        0.34     0.00
probe input                         703    656    93       0.19     0.01
output unit                         1116   833    75       1.13     0.01
wrappers: capture stage             288    0      0        1.17     0.00
wrappers: input stage               396    0      0        1.69     0.00
reset synchronizers                 6      0      0        0.02     0.00
all                                 8794   3217   37       23.95    1.28
==================================  =====  =====  =======  =======  =============

Macro port duty
---------------

The monitor counts the cycles in which each port's registered chip select
(``csb0_q``, and ``csb1_q`` of the state RAM) is low, which are the cycles
whose closing edge the macro samples as an access. It is compiled beside
the locked bench as a second top and reaches into it by hierarchical
names. It ran on the RTL of dd72aa5, and the gated wrappers of e03ec3e
give the same counts. In that run the workload gave BENCH PASS, frame
cycles 384 and latency 569, and the monitor counted 38,382 core cycles,
the same length as sign-off's power run (479,774 ns). The power figure averages over the whole
run, which starts with 179 us in which the host loads the tables and no
frame is offered, so the saving is taken at the duty over the run. The
per-frame columns are the mean over the 23 frames of the longest
sustained stream, 383.5 cycles a frame.

===============================  ========  ======  =======  ============  ========  =========
port                             accesses  duty %  a frame  frame duty %  clock mW  saving mW
===============================  ========  ======  =======  ============  ========  =========
u_mat0.0                         7817      20.4    125.5    32.7          2.209     1.759
u_mat1.0 to u_mat5.0, each       7816      20.4    125.6    32.7          2.209     1.759
u_state_ram.0                    10080     26.3    168.0    43.8          2.209
u_state_ram.1                    10080     26.3    166.2    43.3          2.209     1.629
u_noise_ram.0                    8074      21.0    130.6    34.0          2.209     1.745
u_ring_ram.0                     13440     35.0    217.6    56.7          1.534     0.997
u_state_ram.0 clocked on either  16212     42.2    267.7    69.8          2.209     1.276
all                                                                       21.418    16.20
===============================  ========  ======  =======  ============  ========  =========

The state RAM's port 0 must be clocked whenever either port is selected.
The locked macro model flags a port 1 read as a collision from port 0's
registered inputs, so a stopped port 0 would keep a stale write select and
address and turn a later port 1 read of that word unknown. That costs
0.35 mW against gating port 0 at its own duty.

Causes and planned fixes
------------------------

Each saving is the power behind the group, flops and their share of leaf
buffers at 2.29 uW a flop, times the share of edges removed, less the new
gates at the existing gates' mean of 0.0023 mW each. The leaf share assumes
that the tree builder hangs whole leaves under each new gate.

========================================  ========  =======  =======  ======  =====  =========
fix                                       sinks     sink mW  leaf mW  duty %  gates  saving mW
========================================  ========  =======  =======  ======  =====  =========
(a) macro clocks at their duty            10 ports  21.42             24.3    9      16.18
(b) capture registers at the port's duty  288       1.17     0.66     22.8    9      1.39
(c) first places, a gate per load slot    2218      9.33     5.08     3.3     29     13.87
(d) lane operands in unused slots         192       0.91     0.44     87.6    4      0.16
(e) measurement queue, a gate per entry   220       0.87     0.50     0.5     4      1.36
(e) wrappers' address and data registers  377       1.61     0.86     22.8    10     1.89
all                                                                                  34.84
figure after the fixes                                                               125.06
========================================  ========  =======  =======  ======  =====  =========

(a) Every macro port takes both clock edges in every cycle, although it is
selected in 20% to 42% of them. Each macro clock is to pass the kit's scan
clock gate, enabled from the registered select, with the state RAM's port
0 enabled from either select. This removes 16.18 mW, against the 12 mW
aimed at.

(b) The capture registers load the macro output in every cycle. Loaded
only in the cycle after an access of their port, they save 1.39 mW.

(c) The 2,218 first places load in one slot of 30. One gate for each of
the 29 load slots of the schedule, enabled in that slot, saves 13.87 mW.
The enable flops could then become plain flops, which is not counted.

(d) The schedule leaves 15 of the 120 lane slots without a product (lanes
0 to 3 use 28, 24, 28 and 25 of 30). Stopping the multipliers' ``a_q`` and
``b_q`` in those slots saves only 0.16 mW. Stopping the lanes also in
intervals in which no mode is in flight would save more, since the engine
is idle while the host loads the tables, but the monitor does not count those
intervals, so that is not estimated.

(e) The measurement queue takes 720 writes in the run, so each of its four
entries loads in 0.5% of the cycles, and a gate per entry saves 1.36 mW.
The wrappers' address and data registers load only with a request of their
port and save 1.89 mW behind a gate enabled by that request. The chip
select and write enable registers must keep running. The host FIFOs
(1.17 mW) and the configuration registers (0.47 mW) also hold most cycles,
but their load rates were not counted, so they are left out.

Together the fixes aim at 34.8 mW, 16.2 mW from the macro clocks and
18.7 mW from the logic, which would bring the figure to about 125 mW, 15 mW
under the goal. Fix (c) alone gives more than the 8 mW aimed at from the
logic.

What was not checked
--------------------

No layout was run and no fix is built. The savings are estimates from the
released layout's activity and must be confirmed by a sign-off power run
of the changed layout. A new gate on a macro clock also delays that clock
by the gate's own delay, which the timing of that macro's inputs must
absorb. The leaf share assumes that whole leaves move under the new
gates. Gates that stay open most of the time will draw more than the
existing gates' mean.
