Eighth whole sign-off, the closing run
======================================

``make signoff`` in one call from a clean clone of commit a4735b6, on 8
cores. The RTL is that of the freeze but for the frame counts of
``cfg_regs`` (ca211d4; Specification, section RTL freeze). Synthesis and
the layout stages took 6 minutes, ``signoff run signoff/ekf_tracker.toml
-j 8 --record`` 28, and the project's own checks followed. The layout is
that of closure-13 (runs/closure.rst): the ECO's messages in the two runs
agree line for line. The sign-off ended::

    SIGNOFF OPEN ekf_tracker (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

The only open item is the die area goal, listed in ``signoff/pending``
after its three arrangements (runs/outline-2.rst, runs/outline-3.rst).

=================================  ==================  ==================  ==========
figure                             signoff-7           signoff-8           limit
=================================  ==================  ==================  ==========
setup slack, every mode, ss        +0.558 ns           +0.795 ns           0
hold slack, worst                  +0.076 ns           +0.125 ns           0
slew misses, func, ss / tt / ff    6 / 0 / 0           0 / 0 / 0           0
load misses, func, ss / tt / ff    1 / 1 / 0           0 / 0 / 0           0
port skew, core clock, ss          0.615 ns            0.271 ns            0.5 ns
clock pin slew, tt                 137 ps              135.7 ps            150 ps
placement legality                 pass                pass                0
IR drop, worst rail (estimate)     0.44%               0.44%               3%
power, workload, tt (estimate)     159.5 mW            159.9 mW
cell area                          592,886 um2         602,708 um2
synthesized cells (sign-off)       38,644              38,213
DRC, LVS, antenna                  pass                pass
setup margin after placement       +1.075 ns           +1.375 ns           1.25 ns
setup margin after the tree        +0.511 ns           +1.211 ns           0.75 ns
setup margin after global route    +0.389 ns           +0.453 ns           0.375 ns
RC correlation, mean error         +0.99%              +2.01%              3%
floorplan check                    20 pass             20 pass
=================================  ==================  ==================  ==========

The worst setup path at ss runs inside a multiplier of the engine, from
``lane[2].u_lane/u_mul/b_q[2]`` to ``product[46]`` (+0.795 ns); the flow's
own timing of the finished layout read +0.540 ns on the same kind of path.
The worst hold slack is a scan shift path between two value registers of
the engine at ff (+0.125 ns, the same in every mode); the worst removal
check is +0.249 ns. The port skew's worst register is
``u_mat2/addr0_q[7]``, 0.271 ns after the mean of 741 port registers at
ss; none is over. Every SRAM read pin is under its load limit (worst
``u_mat3`` ``dout0[13]``, 16.06 fF against 27.56).

Coverage is 98.6% of lines and 97.9% of branches. One of the missed lines
is new: the minus-two step of the frame counts, which the bench does not
reach (Verification, section Limits of the bench). Mutants: 28 of 30 and
19 of 20 caught, as in signoff-7.

Against signoff-7 the RTL change of the counts, the ECO's chain segments
and scan enable copies, and the setup repair's trade after placement
(runs/closure.rst, Closure runs after signoff-7) closed the port skew, the
electrical misses and the stage margins. The cell area rose by 1.7% and
the finished design holds 57,261 placed instances (sign-off's count)
against 55,298.

The project's own checks, after the sign-off in the same call:

==================  ======  ====================================================
check               result  figures
==================  ======  ====================================================
check-floorplan     pass    20 of 20 items (53,495 placed instances without
                            taps and fill); 9 of 9 doctored placements caught
check-place         pass    constraints, placement and supplies clean; 4 of 4
                            doctored inputs caught
check-margins       pass    placement +1.375, tree +1.211, global route +0.453
                            ns
check-rc            pass    100% within 8%, mean +2.01%, worst +5.42%; 5 of 5
                            doctored tables caught
check-scan          pass    8 chains shifted through on the placed netlist;
                            4 of 4 doctored netlists caught
check-xprop         pass    no unknown control output on the RTL and the placed
                            netlist; 2 of 2 doctored netlists caught
check-views         pass    21 of 21 comparisons (worst 0.175%); 9 of 9
                            doctored views caught
==================  ======  ====================================================

``make signoff`` exited 0 after 52 minutes.

``runs/signoff.csv`` holds the 17 figures that this run recorded.

The release bars (``signoff run signoff/ekf_tracker.toml --release -j 8``,
in which nothing may be open) were then run on the same build in 28
minutes and ended::

    SIGNOFF FAIL ekf_tracker (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

The die area goal is the only failure; release 1.1 (README, section
Releases) is handed over as not signed off.
