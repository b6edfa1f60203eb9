Thirteenth whole sign-off, release 1.2
======================================

signoff-13 is ``make signoff`` in one call from a clean clone of commit
0d92a0b, on 8 cores, with ``build/`` empty; it took 40 minutes. Against
signoff-12 it synthesizes with ``-provable`` and has the ECO rules of
0d92a0b (runs/gated-closure.rst). Its finished DEF has the same SHA-256 as
that of trial p5 (``9d6a90e66e37...``). Its layout is release 1.2.

Sign-off ended::

    SIGNOFF OPEN ekf_tracker (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

The goals check is open on the die area goal alone, which is on
``signoff/pending``::

    GOAL die_area_um2 fail 3.948e+06 (at most 3.61e+06)
    GOAL power_mw pass 128.84 (at most 140)

The electrical and clock checks pass in every mode and corner. The
project's own checks all pass, so ``make signoff`` exited 0:

====================  ==============================================  ===========  ============
check                 figure                                          limit        signoff-12
====================  ==============================================  ===========  ============
check-floorplan       20 of 20; start utilization 30.8%               44% at most  30.8%
check-place           pass                                                         pass
check-margins, place  +1.266 ns (core clock, func, ss)                1.25 ns      +1.369 ns
check-margins, cts    +1.274 ns                                       0.75 ns      +0.980 ns
check-margins, grt    +0.463 ns                                       0.375 ns     +0.521 ns
check-rc              mean error -0.99%, 100% within 8%               3%, 95%      -1.53%
check-scan            8 chains flushed, 2,562 bits each               pass         pass
check-xprop           no unknown output, RTL and netlist              pass         pass
check-views           21 of 21, worst 0.175%                          2%           0.839%
====================  ==============================================  ===========  ============

The project's proof of the synthesized netlist against the RTL and of the
placed netlist against the synthesized one (``make equiv`` and
``equiv-netlists``) passed in CI on 0d92a0b, which ran ``make test`` in
586 s.

==================================  =============  =============  =============
figure                              signoff-8      signoff-12     signoff-13
==================================  =============  =============  =============
power, workload at tt (estimate)    159.90 mW      131.60 mW      128.84 mW
macro power                         99.61 mW       83.41 mW       83.41 mW
clock tree power                    17.46 mW       16.74 mW       14.73 mW
setup slack, every mode and corner  +0.795 ns      +0.545 ns      +0.249 ns
hold slack, every mode and corner   +0.125 ns      +0.035 ns      +0.046 ns
port skew, core clock, func, ss     0.271 ns       0.232 ns       0.159 ns
clock pin slew at tt                135.7 ps       137.7 ps       149.5 ps
slew misses at ss / tt              0 / 0          0 / 0          0 / 0
IR drop (estimate)                  0.44%          0.36%          0.34%
synthesized cells (sign-off)        38,213         38,101         37,986
placed cells (sign-off count)       57,261         56,192         52,959
wire length                         -              3,323,202 um   3,218,346 um
==================================  =============  =============  =============

The bench gave 384 frame cycles and a latency of 569 in ``workload``,
coverage is 98.6% of lines and 97.9% of branches, and mutants 90% and 95%.
The clock pin slew at tt, 149.5 ps at
``u_engine/value[12].place[0].q[2]``, passes by 0.5 ps.

What the ECO did
----------------

In the clock pass: a buffer beside the pin of ``scan_mode`` (three loads up
to 1,329 um away); two leaves over 0.2 ns at ss taken to ``clkbuf_8``; ten
clock drivers whose sinks lay 318 to 661 um apart split, the far part on a
copy; two ``clkbuf_16`` buffers beside trunk drivers whose leaves were at
0.60 and 0.97 ns; 42 tie cells beside loads far from their tie cells, with
21 repeaters and 41 tie cells of those nets removed; the scan enable mid
``scan_en_mid_0`` split into four parts and the trunk ``scan_en_trunk_19``
into three. No port register was over 0.42 ns before the mean. In the last
passes, repeaters on the routes of the scan enable nets towards
``scan_en_mid_0_split_38`` and a load gate's enable.

Not checked
-----------

Nothing of sign-off was left out.

Release bars
------------

The release bars (``signoff run signoff/ekf_tracker.toml --release -j 8``,
in which nothing may be open) ran afterwards in the same clone on the same
layout::

    SIGNOFF FAIL ekf_tracker (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, rebuilt, levels, faults
    fail die_area_um2: 3.948e+06 (at most 3.61e+06)

The die area goal alone fails, as in the bars of release 1.1 and of
signoff-12, and the record check passes on signoff-13's figures. Release 1.2
is handed over as not signed off.
