Eleventh whole sign-off, the gated layout
=========================================

signoff-11 is ``make signoff`` in one call from a clean clone of commit
8cefeb3, on 8 cores. It is the first closing run with the clock gating of
the power recovery: the SRAM wrappers' macro clock gates, the engine's 94
value load gates and its queue, lane and function unit gates (RTL of
0c09f12), the tree stage's clock buffers in front of gates whose port
registers are early, and the ECO's third pass that only resizes. Its
finished DEF has the same SHA-256 as that of trial gate20
(``7665f06537e8...``).

Sign-off ended::

    SIGNOFF OPEN ekf_tracker (not signed off): 26 passed; open: electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults, record

Both open checks are on ``signoff/pending``. The electrical check has 19
pins over the 0.75 ns slew limit at ss and 1 at tt, in every mode::

    fail slew/func/ss_100C_1v60: 19 pins over; worst eco_far81681/A 1.399 ns (at most 0.75), eco_far81700/A 1.045 ns (at most 0.75)
    fail slew/func/tt_025C_1v80: 1 pins over; worst eco_far81681/A 0.9586 ns (at most 0.75)

They are the core clock port's net, 962 um long after the tree repair put
a copy of the root buffer at the middle of its loads, a trunk net of the
core clock that feeds 12 leaves of the ``u_mat1`` and ``u_mat2`` fences
over 1,888 um, and two ECO repeater chains from the ``u_mat2`` channel
whose routes run 2.8 mm (runs/clock-gating.rst, section Closure of the
gated design). The goals check is open on the die area goal alone: the
power goal is met.

The project's own checks check-floorplan, check-place, check-scan,
check-xprop and check-views pass (the views within 0.150% of flat timing
in every corner, 21 of 21), and two fail, so ``make signoff`` exited 2:

====================  =================================  ===========  ==========
check                 figure                             limit        signoff-8
====================  =================================  ===========  ==========
check-margins, grt    +0.162 ns (core clock, func, ss)   0.375 ns     +0.453 ns
check-rc              mean error +3.29%, 100% within 8%  3%, 95%      +2.01%
====================  =================================  ===========  ==========

The placement and tree margins pass (+1.259 ns against 1.25, +1.352 ns
against 0.75). The RC table was calibrated on the released routing, where
the estimate read arrivals 2.01% long; on this routing it reads them 3.29%
long. The table was not changed, since any change moves every stage of the
layout, and both misses are listed in ``signoff/pending``.

==================================  =============  ===============
figure                              signoff-8      signoff-11
==================================  =============  ===============
power, workload at tt (estimate)    159.90 mW      133.73 mW
macro power                         99.61 mW       83.41 mW
clock tree power                    17.46 mW       18.60 mW
setup slack, every mode and corner  +0.795 ns      +0.446 ns
hold slack, every mode and corner   +0.125 ns      +0.064 ns
port skew, core clock, func, ss     0.271 ns       0.499 ns
clock pin slew at tt                135.7 ps       138.2 ps
slew misses at ss / tt              0 / 0          19 / 1
IR drop (estimate)                  0.44%          0.36%
placed instances (sign-off count)   57,261         59,381
synthesized cells                   38,213         38,784
wire length                         3,089,010 um   3,446,280 um
coverage, lines / branches          98.6% / 97.9%  98.6% / 97.9%
mutants, all / control              93.3% / 95%    90% / 95%
==================================  =============  ===============

The port skew passes by 1.4 ps: the earliest core clock port register is
``u_est_out/est_frame_done``, 0.499 ns before the clock's mean at ss, now
that the buffer in front of ``u_est_out/u_out_gate`` has moved its 65
output registers to the mean. The ``--record`` rewrote
``runs/signoff.csv`` with this run's figures.

The power breakdown of this layout against release 1.1 is in
runs/power-1.rst. Release 1.1 (the layout of a4735b6) stays the released
layout: this one is not released, because of the misses above.
