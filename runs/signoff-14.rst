Fourteenth whole sign-off, release 1.3
======================================

signoff-14 is ``make signoff`` in one call from a clean clone of commit
7418e28, on 8 cores, with ``build/`` empty; it took 62 minutes. It rebuilds
release 1.2's layout from the frozen sources, whose finished DEF has the
SHA-256 of signoff-13 (``9d6a90e66e37...``), applies the ECO of release
1.3 as it then stood to it, and runs the sign-off of both levels and the project's own
checks of each. The ECO and its trials are in runs/eco-1.rst. signoff-15
(commit d6ce03b) replaced it as release 1.3, with the wires of nets that
only gain a load kept, which brought fewer of the views' tables over 2%.

Sign-off ended::

    SIGNOFF OPEN ekf_tracker (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN ekf_tracker_eco1 (not signed off): 28 passed; open: goals; not applicable: lock, rebuilt, levels, faults, record

Both goals checks are open on the die area goal alone, which is on
``signoff/pending`` for each level. The ECO level's frozen check passed
with no change to ports, pins, pin order, outline, placement or clock tree,
and its goals on the frozen figures passed::

    cells_moved pass 0 (at most 0)
    cells_removed pass 0 (at most 0)
    cells_added/min pass 31 (at least 31)
    cells_added/max pass 31 (at most 34)
    nets_rerouted pass 91 (at most 110)

Both runs recorded their figures in runs/signoff.csv. The lock check is
not applicable in a clone outside the project's folder; it passed for
both configurations in the project's folder.

Every own check of the base passed: the floorplan (30.8% start
utilization), placement, margins (+1.266, +1.274 and +0.463 ns), RC
correlation (mean -0.99%, 100% within 8%), scan shift, four-state run and
views (21 of 21, worst 0.175%), as in signoff-13. Of the ECO's own checks
every one passed but the comparison of its views with release 1.2's:

=====================  ===========================================================
check                  result
=====================  ===========================================================
eco-delta              34 registers differ, the two counts and two read data bits
eco-equiv              patched synthesized netlist against patched RTL: EQUIVALENT
eco-equiv-layout       ECO netlist against patched synthesized netlist: EQUIVALENT
eco-cases              committed cases equal the patched model's
eco-host               tb_host_top 6,773, tb_mem_host 2,687, tb_cdc_fifo 8,
                       tb_cfg_regs 27 passed, 0 failed
eco-check-cases        17 doctored inputs, each as expected
eco-scan               8 chains of the ECO netlist flushed, 2,562 bits each
eco-xprop              no unknown output of the ECO netlist
eco-views              21 of 21, worst 0.175%, 9 doctored views caught
eco-compare-views      LEF equal; 40, 49 and 33 of 843 tables over 2% at ss, tt,
                       ff, largest change 13.1 ps: FAIL
=====================  ===========================================================

``make signoff`` therefore exited 2. The views' miss is on
``signoff/pending`` as ``eco_view_arcs`` (runs/eco-1.rst, section Before
and after).
