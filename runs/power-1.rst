Power breakdown after the clock gating
======================================

The clock gating of the power recovery takes the workload figure from
159.9 mW (release 1.1, runs/power-0.rst) to 133.73 mW at tt, under the goal
of at most 140 mW. The layout that draws it is not closed: it misses the
slew limit on 19 pins at ss and the margin after global routing
(runs/clock-gating.rst, section Closure of the gated design); the closed
layout of release 1.2, signoff-13, draws 128.84 mW (last section). Every figure
here comes from the closing run signoff-11 (``make signoff`` on a clean
clone of 8cefeb3): its ``power/instances.tsv`` and ``report.json``, the
finished netlist and the SRAM Liberty files of ``build/tech``. The macro
duties come from the access monitor of ``tests/power`` on the same RTL. The
SRAMs have typical models only, so every figure here is an estimate.

The tables are printed by ``scripts/power_breakdown.py``, as for power-0,
with like rows merged in a few of them::

    make -f tests/power/Makefile macro-access
    python3 scripts/power_breakdown.py --signoff build/signoff/ekf_tracker \
        --netlist build/flow/finish/ekf_tracker.v --limits signoff/ekf_tracker.limits.toml \
        --liberty build/tech/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
        --liberty build/tech/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
        --accesses build/power/macro_access.log

The figure
----------

==============================  =========  =========  ========
part                            power-0    power-1    change
==============================  =========  =========  ========
fixed macro power (9 macros)    78.00      78.00      0.00
macros, Liberty                 21.61      5.41       -16.20
logic                           60.29      50.32      -9.97
total                           159.90     133.73     -26.17
==============================  =========  =========  ========

The fixed 78 mW that the configuration adds to the macros is untouched, so
the whole saving comes from the other 81.9 mW, of which it removes a third.

Macros
------

Each macro clock pin now takes edges only in the cycles whose registered
chip select is low, and port 0 of the state memory also in port 1's. The
script charges each clocked port its every-edge clock energy times that
duty and holds each macro's Liberty internal power to it within 2%. All
nine match to the third decimal.

===========  ====================  =====================  ===================
macro        clocked duty %        clock pin mW at duty   Liberty internal mW
===========  ====================  =====================  ===================
u_mat0..5    clk0 20.4             0.450 each             0.450 each
u_noise_ram  clk0 21.0             0.465                  0.465
u_ring_ram   clk0 35.0             0.537                  0.537
u_state_ram  clk0 42.2, clk1 26.3  1.513                  1.514
all                                5.215                  5.215
===========  ====================  =====================  ===================

The 16.20 mW saved is the 16.18 mW planned in power-0 within the rounding
of the duties.

Logic
-----

==================================  =====  =====  ======
unit                                0      1      change
==================================  =====  =====  ======
engine: value chains, first places  9.33   0.70   -8.63
engine: function unit               1.75   1.47   -0.28
engine: measurement queue           0.87   0.01   -0.86
engine: lanes, other                6.78   6.42   -0.36
engine: lane multipliers            5.18   4.89   -0.29
engine: other units                 2.46   2.36   -0.10
top level: repair and port buffers  4.91   4.44   -0.47
clock tree buffers                  17.38  18.21  +0.83
wrappers                            3.35   3.35   0.00
everything else                     8.28   8.47   +0.19
all logic                           60.29  50.32  -9.97
==================================  =====  =====  ======

The first places of the value chains, 2,218 flops that load once in 30
slots, fell from 9.33 to 0.70 mW behind their 94 gates, the 0.24 mW of the
gates included. The measurement queue fell by 0.86 mW. Against these, the
clock tree grew from 918 to 1,900 buffers and draws 0.83 mW more.

==========  ==============  =======  =======  ============  ======  ======
clock       part            buffers  buffers  sinks driven  mW      mW
                            power-0  power-1  power-1       0       1
==========  ==============  =======  =======  ============  ======  ======
core_clk    root and trunk  137      180      0             4.204   4.481
core_clk    leaves          526      575      2626          12.162  11.634
core_clk    under gates     221      1120     5879          0.540   1.549
fabric_clk  all             34       25       278           0.474   0.548
all                         918      1900                   17.38   18.21
==========  ==============  =======  =======  ============  ======  ======

The 94 value gates take 683 of the buffers under gates, 7 on average,
because a value's 24 registers lie in the engine's bit slices, 600 to
1,000 um apart. The leaves drive 2,626 sinks directly against 5,309, and
each gate is one sink of the main tree in place of its registers.

============================================  =====  ======  =====  ======
gate family                                   gates  buffers sinks  mW
                                                     under
============================================  =====  ======  =====  ======
u_mat*, u_noise_ram, u_ring_ram, u_state_ram  10     0       10     0.038
u_engine/value[*].place[0].load.u_gate        94     683     2218   0.849
u_engine/u_chain_gate                         1      124     1368   0.105
u_engine/queue[*].u_gate                      4      29      220    0.012
u_engine/lane[*].u_lane/u_term_gate           4      28      116    0.282
u_engine/u_func/u_{cordic,divisor}_gate       2      15      118    0.109
u_proj_array/u_mac_gate                       1      41      360    0.460
u_est_out gates                               13     124     833    0.036
u_probe_in/u_fifo/g_entry[*].u_gate           16     76      656    0.042
all                                           145    1120    5899   1.933
============================================  =====  ======  =====  ======

The mW column holds the gates and the buffers under them. 67% of the flops
are now behind a gate (37% in power-0), and they draw 2.18 of the 13.58 mW
of flop power. The ungated rest is the lanes (3.78 mW), the wrappers'
input and capture stages (2.74 mW), the projection's ungated third, the
host FIFOs and the output unit.

Against the plan
----------------

==========================================  ===========  =========
fix                                         planned mW   found mW
==========================================  ===========  =========
(a) macro clocks at their duty              16.18        16.20
(c) first places, a gate for each value     13.87        8.63
(e) measurement queue, a gate per entry     1.36         0.86
clock tree growth                                        -0.83
(b), (d), (e) wrappers: not kept or not                  0
made
==========================================  ===========  =========

Fix (c) was planned with one gate per load slot and whole leaves under
each gate. With one gate per value the leaves still reach most engine
registers, and the gates' own trees cost what the estimate left out.
Fixes (b) and (d) were tried and taken out (runs/clock-gating.rst), and the
wrappers' address and data registers were not gated.

On the closing layout (signoff-13)
----------------------------------

signoff-13 is the closing run of the same RTL, synthesized with
``-provable``, with the layer table at 90% of the derived capacitance and
the ECO rules of runs/gated-closure.rst; it is release 1.2. The same
command on its build gives (signoff-12, the earlier closing run whose
synthesized netlist the project's own equivalence proof did not decide,
beside it):

==============================  ===========  ===========  ===========
part                            signoff-11   signoff-12   signoff-13
==============================  ===========  ===========  ===========
fixed macro power (9 macros)    78.00        78.00        78.00
macros, Liberty                 5.41         5.41         5.41
logic                           50.32        48.19        45.43
total                           133.73       131.60       128.84
==============================  ===========  ===========  ===========

==================================  ===========  ===========  ===========
logic part (mW)                     signoff-11   signoff-12   signoff-13
==================================  ===========  ===========  ===========
clock tree buffers                  18.21        16.36        14.35
top level: repair and port buffers  4.44         4.36         4.15
engine: value chains, first places  0.70         0.70         0.70
==================================  ===========  ===========  ===========

The clock tree of signoff-13 holds 1,150 buffers against 1,900 in
signoff-11: 115 on the core clock's root and trunks (180), 333 leaves (575)
and 677 under gates (1,120), and 25 on the fabric clock (25). The macro
duties and the gated flops are those of signoff-11, since the RTL is the
same. The figures are estimates, as above.
