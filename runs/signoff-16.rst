Sixteenth whole sign-off, release 1.4
=====================================

signoff-16 is ``make signoff`` in one call from a clean clone of commit
52f317d, on 8 cores, with ``build/`` empty; it took 37 minutes. It lays out
the RTL of release 1.3 with the mend of the host ring read anew, with the
layer RC table fitted on trial rc2-1 and the flow of trial rc2-7
(runs/layer-rc-2.rst), whose finished DEF it repeats (SHA-256
``d892d96009ac...``). Its layout is release 1.4.

Sign-off ended::

    SIGNOFF OPEN ekf_tracker (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

The goals check is open on the die area goal alone, which is on
``signoff/pending``. The release bars (``signoff run
signoff/ekf_tracker.toml --release``) on the same layout ended in
``SIGNOFF FAIL ekf_tracker (not signed off): 28 passed; failed: goals``. The run recorded its figures in runs/signoff.csv. The
lock check is not applicable in a clone outside the project's folder; in
the project's folder it passed at 52f317d.

=============================  ==============  ==============
figure                         signoff-16      signoff-13
=============================  ==============  ==============
setup, func, ss                +0.282 ns       +0.249 ns
hold, ff                       +0.119 ns       +0.046 ns
clock pin slew, tt             142.4 ps        149.5 ps
port skew, core clock, ss      0.481 ns        0.159 ns
power at tt (estimate)         130.34 mW       128.84 mW
IR drop (estimate)             0.36%           0.34%
cell area                      583,184 um2     572,889 um2
placed cells                   57,639          52,959
coverage, lines and branches   98.7%, 97.9%    98.6%, 97.9%
mutants, all and control       90%, 95%        90%, 95%
=============================  ==============  ==============

In capture mode ``scan_en`` is timed into the 8,939 test enables. Timed
flat on the finished design with sign-off's parasitics and the capture
constraints, its worst setup slack is +32.26 ns at ss
(``u_engine/u_chain_gate/u_cell/SCE``) and its worst hold slack +0.518 ns
at ff.

Own checks
----------

================  =============================================================
check             result
================  =============================================================
floorplan         pass: 30.8% start utilization, 214 pins in order
place             pass
margins           pass: +1.309, +1.428 and +0.496 ns (core clock) against
                  1.25, 0.75 and 0.375 ns
rc                FAIL: 100% within 8%, mean +0.18%; launching clock part
                  +182.8 ps (+4.92% of 3.712 ns) against 3%; data part
                  -157.0 ps (-1.54%); slack error +29.1 ps
scan              pass: 8 chains flushed
xprop             pass
views             FAIL: 20 of 21 comparisons pass (worst 0.181%); at ff the
                  setup arc of ``ahb_hwdata[25]`` reads 0.0003 ns in the view
                  and flat, 3.45% apart (0.01 ps); the abstract passes, and
                  every doctored view is caught
test-enable       pass: capture times ``scan_en`` into every test enable at
                  both corners, in the constraints and the hand-off copies;
                  9 doctored cases caught
================  =============================================================

``make signoff`` therefore exited 2. Both misses are on
``signoff/pending`` (``rc_correlation`` and ``view_arcs``).

The RC check's launching clock part reads +4.92% here, against +3.16% at
the finished design's endpoints of trial rc2-4, the same layout up to
routing. The table was fitted on rc2-1's layout, and no table with one
factor per layer read both parts right on more than one layout. The views'
miss is a relative bound on a constraint of 0.3 ps. The same check passed
21 of 21 on signoff-13, whose worst arc lay away from zero.
