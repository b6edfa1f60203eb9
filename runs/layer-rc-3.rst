RC correlation path for path, and the placement estimate
=========================================================

The RC check of release 1.4 (signoff-16) failed on one figure: the
launching clock's part of the arrivals at the 1,000 worst endpoints read
+4.92% against the 3% bound, while the data part (-1.54%), the slack error
(+29 ps) and the specification's two bounds passed. These runs find where that
figure comes from, extend the check, and measure the placement estimate,
which the check had not held to any bound. Run rc3-0 reads release 1.4's
own databases (signoff-16, finished DEF ``d892d96009ac...``); rc3-1 to
rc3-4 are layouts in private clones at 8 threads. Stage margins are func,
ss, core clock, from ``flow/report_timing.tcl`` on each stage's database.

Where the launching clock's error comes from (rc3-0)
----------------------------------------------------

The check takes each endpoint's worst path in the extracted design and the
worst path to the same endpoint in the estimate. At 313 of the 1,000
endpoints the estimate's worst path starts at another register. On those,
the estimate's launching register was clocked on average 494 ps later than
the extracted one (+13.1%) and its data part was 4.2% shorter, so the
arrivals agreed while the parts did not. On the 687 endpoints with the same
start the launching clock read +1.12% and the data -0.33%.

The clock estimate itself, read at every register clock pin (8,939 pins),
is 58.6 ps long on average (+1.65%), with a standard deviation of 49.9 ps
and at most 311 ps (at the noise memory's input registers). Per net, the estimated wire
capacitance of the clock trunks is 1.030 times the extracted and of the
leaves 1.029 (signal nets 0.972), but single clock nets range from 0.65
to 1.76 times.
An endpoint reached from registers on several branches picks, in the
estimate, the branch whose clock the estimate reads long, so this scatter
becomes a bias of the unpaired clock part that no per-layer factor removes.
On signoff-16's layout, raising the placement estimate's met3 and met4
capacitance (below) from 1.4 to 1.45 times moved the unpaired clock part
from +0.74% to +4.85%, with another start at 511 endpoints against 258,
while the paired part moved from +0.35% to +1.94%.

``check-rc`` now also times, in each estimate, the extracted worst path
of every endpoint from its own start, and holds that path's launching clock
part and data part each to 3% (commit 5c47047). The earlier bounds stay,
the unpaired clock part included. On signoff-16's layout:

==================================  ========  =========  ========  =======
global-route estimate               launch    data       slack     result
==================================  ========  =========  ========  =======
each endpoint's own worst path      +4.92%    -1.54%     +29 ps    fail
the extracted worst path            +1.73%    -0.52%               pass
==================================  ========  =========  ========  =======

The placement estimate (rc3-0)
------------------------------

The placement estimate prices unrouted nets with the table's wire values
(the mean of met2 and met3 for signals, of met3 and met4 for clocks).
``check-rc`` now estimates the same endpoints from the routed design's own
placement, so that cells and tree are those of the extraction. On
signoff-16's layout it fails every bound: 17.0% of the arrivals within 8%
(95% required), mean -8.80%, launching clock -12.91%, data -7.31%, slack
error +764 ps. The flow's placement and tree margins (+1.309 and +1.428 ns
in signoff-16) therefore rest on an estimate that reads the slack about
0.76 ns high.

A placement table was fitted on the same layout: met3 and met4 at 1.3 times
the resistance and 1.4 times the capacitance of the global-route table, the
clock wires taken from those two layers, and signal wires at 1.2 times the
resistance and 1.4 times the capacitance of the mean of met2 and met3. The
clock part followed the met3 and met4 values and not the clock wire values
(set at 1.5 and 3 times, it did not move). With that table the placement
estimate passes every bound on signoff-16's layout: 100% within 8%, mean
-0.33%, launching clock +0.75%, data -0.73%, slack error +2.5 ps, and
+0.36% and -0.65% path for path. Read with it, release 1.4's own placement
and tree databases have margins of +0.772 ns (placement, against 1.25) and
+0.693 ns (tree, against 0.75).

Layouts with the fitted placement table (rc3-1 to rc3-4)
--------------------------------------------------------

=====  ========================================  =====================  ===============================================
trial  change                                    place / tree / grt     result
=====  ========================================  =====================  ===============================================
rc3-1  the fitted table for the floorplan,       +1.303 / +0.824 /      sign-off FAIL: 7 slew misses at ss (1.366 ns on
       placement and tree stages                 -0.965                 one hold chain into the noise memory's
                                                                        din0[30]); clock pin slew 207.69 ps at tt on
                                                                        19 pins; power 134.97 mW (estimate)
rc3-2  rc3-1 with the tree built on the          +1.303 / +0.820 /      sign-off FAIL: 13 slew misses at ss (scan enable
       global-route table's clock values         +0.448                 leaves, 1.259 ns), 4 memory outputs over their
                                                                        load (33.03 fF against 27.56), clock pin slew
                                                                        156.01 ps on 30 pins
rc3-3  rc3-1 with repair_design after the        +1.303 / +0.824 /      global-route margin missed; stopped before
       global-route stage's last fence moves,    -2.880                 sign-off
       port registers hung at most 100 um
       from their new leaf
rc3-4  rc3-3 with repair_timing after that      +1.303 / +0.824 /      global-route margin missed; stopped before
       repair_design                             -2.544                 sign-off
=====  ========================================  =====================  ===============================================

rc3-1 met the placement and tree margins with the fitted table. Placement
repair, which now saw the wires at their routed size, left 561,034 um2 of
movable cells against 530,038 in signoff-16 (+5.8%), and the global router
found 3,858 gcell edges over their adjusted capacity against 1,823. The
global-route stage started at -2.358 ns on memory read and write paths and
inserted 888 and then 885 hold buffers. A hold buffer of its last round
that drives u_mat1's din0[30] stood 300 um from its register after the last
fence moves, with 0.49 and 0.42 pF on its two nets, which is the -0.965 ns. The routed design
had 348 slew and load misses before the ECO stage against 75 in
signoff-16. The ECO stage hung 44 late port registers on earlier leaves,
21 of them over 100 um away, against 13 (at most 91 um) in signoff-16, and
one such leaf reached 207.69 ps of clock slew at tt. On rc3-1's own layout
the global-route estimate passed every bound (unpaired launching clock
+2.10%), and the fitted placement estimate failed only the unpaired
launching clock part (-5.35%, with another start at 756 endpoints; -0.90%
path for path).

rc3-2 kept the tree of the global-route table's clock values and met the
global-route margin, but the ECO stage left scan enable leaves, memory
outputs and 30 clock pins over their limits. rc3-3 and rc3-4 ran
repair_design after the last fence moves to shorten the nets that they
leave long: its 768 buffers on long memory nets took the global-route
margin to -2.880 ns, and repair_timing after it recovered to -2.544 ns
only.

Outcome
-------

The flow keeps the global-route table's wire values for placement
estimates, so that release 1.4's layout stands; ``check-rc`` fails on the
placement estimate and on the unpaired launching clock part, and both, with
the margins that the fitted table reads, are on ``signoff/pending`` and in
the README. A flow that repairs against a correlated placement estimate
needs the global-route stage's fence moves and the ECO stage's clock and
slew repair reworked for the larger placement; that is not done.

Not checked
-----------

The fitted placement table rests on one layout. The placement estimate was
compared on the routed design's placement, not on the placement stage's,
whose cells and positions differ. rc3-1 ran ``make signoff`` whole, with
every own check (all passed but ``check-margins`` and ``check-rc``); rc3-2
ran sign-off and was stopped in the own checks; rc3-3 and rc3-4 were
stopped after the global-route stage.
