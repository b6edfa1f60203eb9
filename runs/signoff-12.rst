Twelfth whole sign-off, the gated layout closed
===============================================

signoff-12 is ``make signoff`` in one call from a clean clone of commit
5a203e3, on 8 cores, with ``build/`` empty; it took 32 minutes. It is the
flow of signoff-11 with the layer table's capacitances at 90% of the
derived values and the ECO rules of f6b7dde (runs/gated-closure.rst). Its
finished DEF has the same SHA-256 as those of trials e4 and e6
(``2f61982214c5...``).

Sign-off ended::

    SIGNOFF OPEN ekf_tracker (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

The goals check is open on the die area goal alone, which is on
``signoff/pending``::

    GOAL die_area_um2 fail 3.948e+06 (at most 3.61e+06)
    GOAL power_mw pass 131.6 (at most 140)

The electrical check passes in every mode and corner: no pin is over a
slew, capacitance or fanout limit. The project's own checks all pass, so
``make signoff`` exited 0:

====================  ==============================================  ===========  ============
check                 figure                                          limit        signoff-11
====================  ==============================================  ===========  ============
check-floorplan       20 of 20; start utilization 30.8%               44% at most  31.2%
check-place           pass                                                         pass
check-margins, place  +1.369 ns (core clock, func, ss)                1.25 ns      +1.259 ns
check-margins, cts    +0.980 ns                                       0.75 ns      +1.352 ns
check-margins, grt    +0.521 ns                                       0.375 ns     +0.162 ns
check-rc              mean error -1.53%, 100% within 8%               3%, 95%      +3.29%
check-scan            8 chains flushed, 2,562 bits each               pass         pass
check-xprop           no unknown output, RTL and netlist              pass         pass
check-views           21 of 21, worst 0.839%                          2%           0.150%
====================  ==============================================  ===========  ============

The views' worst deviation is the hold arc of ``ahb_haddr[0]`` at ss,
0.0240 ns against 0.0238 ns flat; every other arc lies within 0.175%.

==================================  =============  =============  =============
figure                              signoff-8      signoff-11     signoff-12
==================================  =============  =============  =============
power, workload at tt (estimate)    159.90 mW      133.73 mW      131.60 mW
macro power                         99.61 mW       83.41 mW       83.41 mW
clock tree power                    17.46 mW       18.60 mW       16.74 mW
setup slack, every mode and corner  +0.795 ns      +0.446 ns      +0.545 ns
hold slack, every mode and corner   +0.125 ns      +0.064 ns      +0.035 ns
port skew, core clock, func, ss     0.271 ns       0.499 ns       0.232 ns
clock pin slew at tt                135.7 ps       138.2 ps       137.7 ps
slew misses at ss / tt              0 / 0          19 / 1         0 / 0
IR drop (estimate)                  0.44%          0.36%          0.36%
synthesized cells (sign-off)        38,213         38,784         38,101
placed cells (sign-off count)       57,261         59,381         56,192
wire length                         -              3,446,280 um   3,323,202 um
==================================  =============  =============  =============

Synthesis reads the layer table for its wire estimates, so the new table
also changed the synthesized netlist, from 38,784 to 38,101 cells, with
the RTL unchanged; the equivalence and rtl checks pass on it. The bench
gave 384 frame cycles and a latency of 569 in ``workload``, coverage is
98.6% of lines and 97.9% of branches, and mutants 90% and 95%.

The hold slack, +0.035 ns at ff, is the smallest of any closing run; it
passes.

What the ECO did
----------------

In the clock pass, buffers beside the pins of ``fabric_clk`` (its three
loads up to 947 um away, after the tree repair's copy of its root buffer)
and ``scan_mode`` (one load 1,325 um away); ``clkbuf_16`` buffers beside two
trunk drivers whose leaves were at 0.70 and 0.75 ns; the scan enable mid
``scan_en_mid_0`` and trunks ``scan_en_trunk_19`` and ``scan_en_trunk_6``
split into three parts each. No port register was over 0.42 ns before the
mean, so no leaf got a delay buffer. In the last pass, two repeaters along
the scan enable root net towards ``scan_en_top_0`` (1,524 um, 0.89 ns);
three chain nets detoured up to 2,584 um had no free stretch along their
routes or near an L-route corner and were left, and the pass's resizing
of their drivers had them routed again, at 975, 1,020 and 786 um in the
finished design.

Not checked
-----------

Nothing of sign-off was left out.

Release bars
------------

The release bars (``signoff run signoff/ekf_tracker.toml --release -j 8``,
in which nothing may be open) ran afterwards in the same clone on the same
layout, and took 19 minutes::

    SIGNOFF FAIL ekf_tracker (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, rebuilt, levels, faults
    fail die_area_um2: 3.948e+06 (at most 3.61e+06)

The die area goal alone fails, as in release 1.1's bars, and the record
check passes on signoff-12's figures. This layout was first taken as
release 1.2 (commit 3db6388).

Superseded
----------

CI on 4c011f0, the flow of this run, failed: the project's own proof of the
synthesized netlist against the RTL (``make equiv``) left 38 product bits
of lane 3's multiplier undecided after its 900 s budget, where sign-off's
equivalence check had passed with 296 compare points resting on random
cycles rather than a proof. The layer table at 90% had changed the
synthesized netlist, and the proof of the new one did not close in 2,400 s
either (runs/gated-closure.rst, section Synthesis and the table). Synthesis
now runs with ``-provable``, the layout was closed again on that netlist,
and release 1.2 is the layout of signoff-13 (runs/signoff-13.rst).
