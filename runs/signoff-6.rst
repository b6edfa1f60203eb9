Sixth whole sign-off, the release run of 1.0
============================================

``make signoff`` in one call from a clean clone of commit d34f343 (RTL
frozen at 39694fe), on 8 cores. Synthesis and the layout stages took 11
minutes, ``signoff run signoff/ekf_tracker.toml -j 8 --record`` 36 and the
project's own checks followed. The layout is the same as that of int6
(the same final DEF). The sign-off ended::

    SIGNOFF FAIL ekf_tracker (not signed off): 25 passed; failed: placement; open: clocks, electrical, goals; not applicable: frozen, rebuilt, levels, faults, record

=================================  ==================  ==================  ==========
figure                             signoff-5           signoff-6           limit
=================================  ==================  ==================  ==========
setup slack, every mode, ss        +0.682 ns           +0.481 ns           0
hold slack, worst                  +0.093 ns (ff)      +0.090 ns (ff)      0
slew misses, func, ss / tt / ff    71 / 7 / 0          77 / 13 / 0         0
load misses, func, ss / tt / ff    1 / 1 / 0           0 / 0 / 0           0
port skew, core clock, ss          0.507 ns            0.693 ns            0.5 ns
clock pin slew, tt                 137 ps              139 ps              150 ps
placement legality                 pass                5 tie cells fail    0
IR drop, worst rail (estimate)     0.43%               0.44%               3%
power, workload, tt (estimate)     159.6 mW            160.7 mW
cell area                          596,585 um2         676,345 um2
DRC, LVS, antenna                  pass                pass
setup margin after placement       -0.068 ns           +1.453 ns           1.25 ns
setup margin after the tree        +0.848 ns           +1.268 ns           0.75 ns
setup margin after global route    +0.228 ns           -0.124 ns           0.375 ns
RC correlation, mean error         +2.06%              +2.02%              3%
floorplan check                    19 pass, 1 open     20 pass
early tap rows over 15 um          10.4%               0.38% (items-8)     2%
=================================  ==================  ==================  ==========

The one failed check is new. Sign-off's placement check reports a region
placement fault on five tie cells of the unused port 1 pins, three in the
5.44 um strip of the noise memory's fence along its east edge and two in the
ring's::

    fail legal: check_placement: region placement (5): u_noise_ram/u_macro_57710, u_noise_ram/u_macro_57711 and 3 more

All five lie in the top two rows of their strip, inside their fence's box in
the database that the check reads, and the flow's own placement check passes
on the same layout. Two tie cells of the noise memory stood at the same
places in signoff-5 and passed there. In a probe on the sign-off's own
database, one of the cells moved three rows down in the same strip passed
the check. A later probe found the cause: cutting the rows under the hard
blockages removed eight whole row levels (four at y 976.48 to 984.64 um and
four at 1379.04 to 1387.20 um, above the top macros), so the database holds
500 row levels for 508 row pitches, and the placer's own filler names index
the row at 1376.32 um as 499 rather than 502. All five cells sit in the two
rows directly below the upper gap. With a one-site row added on each of the
eight missing levels in the sign-off's database, check_placement passed with
no fault. The fix for the flow is to keep a row on every level when the rows
are cut. It was not made after this run, because a change to the rows moves
the whole placement and needs a new whole run. The item is listed in
``signoff/pending``.

The two open checks are those of int6. The port skew of 0.693 ns is on seven
port registers below the engine's clock gate, whose output net runs 440 um
and 870 um to its two root buffers and reaches them at 0.99 ns of slew at
ss. Of the 77 slew misses at ss, about 45 are on the scan enable tree (the
mid net ``scan_en_mid_0`` into 12 trunks, four leaves and the leaf of the
``u_mat2`` strip), 16 on the enable net of the noise memory's input
registers, and the rest on ``scan_mode``, the engine clock gate's output,
two input register data nets, a few repair buffers and one antenna diode.
The die area goal is open with its three arrangements (runs/outline-2.rst,
runs/outline-3.rst).

Against signoff-5 the placement and tree margins are now met, there is no
load miss, the noise memory's read pin is within its limit, the early tap
check and the floorplan item ``unit_placement`` pass. The global route
margin, the port skew and the slew count at ss are worse. The cell area
grew by 13%, mostly from the placement repair that now works on every end
within its reach.

The project's own checks, after the sign-off in the same call:

==================  ======  ====================================================
check               result  figures
==================  ======  ====================================================
check-floorplan     pass    20 of 20 items, 9 of 9 doctored placements caught
check-place         pass    clean; 4 of 4 doctored inputs caught
check-margins       fail    placement +1.453, tree +1.268, global route -0.124 ns
check-rc            pass    100% within 8%, mean +2.02%; 5 of 5 doctored tables
                            caught
check-scan          pass    8 chains shifted through on the placed netlist; 4 of
                            4 doctored netlists caught
check-xprop         pass    no unknown control output on the RTL and the placed
                            netlist; 2 of 2 doctored netlists caught
check-views         pass    21 of 21 comparisons (worst 0.187%); 9 of 9
                            doctored views caught
==================  ======  ====================================================

The views that check-views built and held to the layout are the release's
hand-off views (``make views``), not committed.

``runs/signoff.csv`` holds the 17 figures that this run recorded.

The release bars were run on the same layout after the sign-off, with
``signoff run signoff/ekf_tracker.toml --release -j 8`` in the same clone,
in which no item may be open::

    SIGNOFF FAIL ekf_tracker (not signed off): 26 passed; failed: placement, clocks, electrical, goals; not applicable: frozen, rebuilt, levels, faults

Release 1.0 is therefore not signed off.
