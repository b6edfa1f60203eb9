Eighteenth whole sign-off, release 1.5
======================================

signoff-18 is ``make signoff`` in one call from a clean clone of commit
7049027, on 8 cores, with ``build/`` empty; it took 40 minutes. It
synthesizes release 1.4's RTL (``eco2/base_rtl.patch`` on a copy of
``rtl/``) to release 1.4's netlist, lays it out with release 1.4's flow up
to the eco stage, applies the ECO of ``eco2/`` in the change stage (one
pin of ``u_ahb_slave/_201_`` moved from ``aborted`` to ``_040_``, two nets
routed again with no violation), fills and streams the result, and signs
it off against the mended RTL with the ECO's synthesized netlist as
``files.synth``. Its finished DEF (SHA-256 ``89ac0aaef78e...``) equals
that of trial e1 (runs/release-1.5.rst). Its layout is release 1.5.

Sign-off ended::

    SIGNOFF OPEN ekf_tracker (not signed off): 28 passed; open: goals; not applicable: lock, rebuilt, levels, faults, record

The goals check is open on the die area goal alone, which is on
``signoff/pending``; the ECO's goals of no cell added, moved, resized or
removed pass. The release bars (``signoff run signoff/ekf_tracker.toml
--release``) on the same layout ended in ``SIGNOFF FAIL ekf_tracker (not
signed off): 29 passed; failed: goals``, the die area goal alone. The frozen check passed 6 of 6 items against the eco stage's
routed DEF (ports, pins, pin order, outline, placement, clock tree: 0
changes), with 3 nets rerouted. The rtl check proved the final netlist
against the mended RTL, and gate simulation passed every run on the ECO's
synthesized netlist and on the final netlist. The run recorded its figures
in runs/signoff.csv; only the wire length's last digit moved
(3.29879e+06 um against 3.2988e+06). The lock check is not applicable in a
clone outside the project's folder.

=============================  ==============  ==============
figure                         signoff-18      signoff-16
=============================  ==============  ==============
setup, func, ss                +0.282 ns       +0.282 ns
hold, ff                       +0.119 ns       +0.119 ns
clock pin slew, tt             142.4 ps        142.4 ps
port skew, core clock, ss      0.481 ns        0.481 ns
power at tt (estimate)         130.34 mW       130.34 mW
IR drop (estimate)             0.36%           0.36%
cell area                      583,184 um2     583,184 um2
placed cells                   57,639          57,639
cells added, moved, resized,   0, 0, 0, 0      not an ECO
removed
coverage, lines and branches   98.7%, 97.9%    98.7%, 97.9%
mutants, all and control       90%, 90%        90%, 95%
=============================  ==============  ==============

The control mutants' figure fell because the mutant ``proj_busy`` stuck at
1 in ``probe_in``, which changes no output and was proved so in
signoff-16 and in trial r1 on the same RTL as this run, was not proved
within sign-off's time here and stands as a survivor (Verification plan,
section Survivors that the ports cannot show).

Own checks
----------

================  =============================================================
check             result
================  =============================================================
eco               pass: by proof, u_ahb_slave.hrdata_q[1] is the one register
                  whose next state differs between the ECO's synthesized
                  netlist and release 1.4's; the base's netlist in its place
                  is caught
floorplan         pass: 30.8% start utilization, 214 pins in order
place             pass
margins           pass: +1.309, +1.428 and +0.496 ns (core clock) against
                  1.25, 0.75 and 0.375 ns
rc                FAIL, as in signoff-17: global-route estimate 100% within
                  8%, mean +0.18%, launching clock part +4.92% of 3.712 ns
                  against 3% (+1.73% on the extracted worst paths), data part
                  -1.54%, slack error +29.1 ps; placement estimate 17.0%
                  within 8%, mean -8.80%, slack error +764.3 ps
scan              pass: 8 chains flushed, 4 doctored netlists caught
xprop             pass
views             FAIL: 20 of 21 comparisons pass; at ff the setup arc of
                  ``ahb_hwdata[25]`` reads 0.0003 ns in the view and flat,
                  3.45% apart (0.01 ps); the abstract passes, and every
                  doctored view is caught
test-enable       pass: capture times ``scan_en`` into all 8,939 test
                  enables at both corners, in the constraints and the
                  hand-off copies; 9 doctored cases caught
================  =============================================================

``make signoff`` therefore exited 2. Both misses are on ``signoff/pending``
(``rc_correlation`` and ``view_arcs``), as for release 1.4: the checks read
the stages that release 1.5 keeps from release 1.4, and the views' one
failing arc is the same.

Release 1.5's views against release 1.4's (signoff-17's build, the same
layout as signoff-16): the LEF is equal line for line and every pin
capacitance is equal; the setup tables of ``ahb_hwdata[1]`` grow by up to
559 ps at ss, 295 ps at tt and 134 ps at ff, and no table of another pin
moves by more than 1.22 ps (``ahb_hrdata[1]``). ``eco/compare_views.py``
of release 1.3 finds those tables over 2% apart, so release 1.5's views
are the ones to time the chip with.
