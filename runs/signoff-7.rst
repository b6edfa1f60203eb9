Seventh whole sign-off, the closing run
=======================================

``make signoff`` in one call from a clean clone of commit f961166 (RTL
frozen at 39694fe), on 8 cores. Synthesis and the layout stages took 8
minutes, ``signoff run signoff/ekf_tracker.toml -j 8 --record`` 37 and the
project's own checks followed. The layout is that of closure-8
(runs/closure.rst) but for three filler cells taken off the one-site rows
of the empty row levels; the ECO's logs of the two runs agree line for
line. A first start of this run at ab83f48 (signoff-7a) was stopped after
its grid check failed on those three filler cells. The sign-off ended::

    SIGNOFF OPEN ekf_tracker (not signed off): 26 passed; open: clocks, electrical, goals; not applicable: frozen, rebuilt, levels, faults, record

=================================  ==================  ==================  ==========
figure                             signoff-6           signoff-7           limit
=================================  ==================  ==================  ==========
setup slack, every mode, ss        +0.481 ns           +0.558 ns           0
hold slack, worst                  +0.090 ns           +0.076 ns           0
slew misses, func, ss / tt / ff    77 / 13 / 0         6 / 0 / 0           0
load misses, func, ss / tt / ff    0 / 0 / 0           1 / 1 / 0           0
port skew, core clock, ss          0.693 ns            0.615 ns            0.5 ns
clock pin slew, tt                 139 ps              137 ps              150 ps
placement legality                 5 tie cells fail    pass                0
IR drop, worst rail (estimate)     0.44%               0.44%               3%
power, workload, tt (estimate)     160.7 mW            159.5 mW
cell area                          676,345 um2         592,886 um2
DRC, LVS, antenna                  pass                pass
setup margin after placement       +1.453 ns           +1.075 ns           1.25 ns
setup margin after the tree        +1.268 ns           +0.511 ns           0.75 ns
setup margin after global route    -0.124 ns           +0.389 ns           0.375 ns
RC correlation, mean error         +2.02%              +0.99%              3%
floorplan check                    20 pass             20 pass
=================================  ==================  ==================  ==========

The worst setup path at ss runs from a lane's ``control_bias`` register
into the engine's value registers (+0.558 ns); the flow's own timing of the
finished layout, with its own extraction, read +0.391 ns on the same kind
of path. The worst hold-type slack is the removal check of ``core_rst_n``
into the reset synchronizer in the test modes at ff (+0.076 ns); in the
functional mode it is +0.098 ns, on the probe FIFO's entries at ff.

Placement passes for the first time since signoff-5: every row level now
keeps a row (runs/closure.rst, Row levels). The power grid check passes
only because the ECO takes filler cells off those one-site rows.

Open, each in ``signoff/pending``:

- clocks: port skew 0.615 ns at ``u_mat2/addr0_q[2]``, seven of 742 port
  registers over, six of them in ``u_est_out``, on free branches of the
  tree 0.6 ns after the port registers' mean. The engine's gated branch,
  the worst in signoff-6, is not among them.
- electrical: six slew misses at ss (0.75 to 0.90 ns) at the inputs of
  repeaters that the ECO put on long nets; one load miss on
  ``u_noise_ram`` ``dout0[8]``, 30.85 fF at ss and 29.08 fF at tt against
  27.56 fF.
- goals: the die area, 3,948,050 um2 against 3,610,000, after three
  arrangements (runs/outline-2.rst, runs/outline-3.rst).

Against signoff-6 the scan enable tree, the noise memory's enable net, the
engine clock gate's output and ``scan_mode`` left the slew list, the
global route margin is met, and the cell area fell by 12%. The setup
margins after placement and after the tree are now missed, on an input
port path into the configuration counters (runs/closure.rst).

The project's own checks, after the sign-off in the same call:

==================  ======  ====================================================
check               result  figures
==================  ======  ====================================================
check-floorplan     pass    20 of 20 items (51,111 placed instances without
                            taps and fill); 9 of 9 doctored placements caught
check-place         pass    constraints, placement and supplies clean; 4 of 4
                            doctored inputs caught
check-margins       fail    placement +1.075, tree +0.511, global route +0.389
                            ns
check-rc            pass    100% within 8%, mean +0.99%, worst +4.28%; 5 of 5
                            doctored tables caught
check-scan          pass    8 chains shifted through on the placed netlist;
                            4 of 4 doctored netlists caught
check-xprop         pass    no unknown control output on the RTL and the placed
                            netlist; 2 of 2 doctored netlists caught
check-views         pass    21 of 21 comparisons (worst 0.168%); 9 of 9
                            doctored views caught
==================  ======  ====================================================

``runs/signoff.csv`` holds the 17 figures that this run recorded.

The release bars (``signoff run --release``) were not run on this layout;
with three checks open they cannot pass.
