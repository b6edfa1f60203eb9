Closing the gated layout after signoff-11
=========================================

signoff-11, the first closing run of the clock-gated design, left three
misses: 19 pins over the 0.75 ns slew limit at ss (1 at tt), the setup
margin after global routing (+0.162 ns against 0.375) and the RC
correlation's mean error (+3.29% against 3%). The trials below took them
on in private copies at 6 or 8 threads, each judged by the stage margins
(``make check-margins``), sign-off's power check and its slack, clocks and
electrical checks on the finished DEF (``signoff run ... --only power`` and
``--only slack,clocks,electrical``). The SRAMs have typical models only,
so every power figure is an estimate.

RC table
--------

The RC check compares arrivals at the 1,000 worst setup endpoints of the
extracted finished design (func, ss, maximum rules) with the layer table's
estimate of the same endpoints on the global routes. On signoff-11's
databases, with the extracted side kept and only the table changed on the
estimated side (trial cal):

================================  ==========  ===========  ================
capacitance in the table          mean error  within 8%    grt worst setup
================================  ==========  ===========  ================
as derived (signoff-11)           +3.29%      100.0%       +0.162 ns
90% of derived                    -0.02%      100.0%       +0.528 ns
80% of derived                    -3.30%      99.7%        +0.748 ns
================================  ==========  ===========  ================

The last column is the worst slack among those endpoints under the
estimate, the figure that the global-route margin holds to 0.375 ns. The
table at 90% was taken (Technology and flow, section Layer RC).

Trial r1 is the whole flow with that table, from the floorplan. Every
stage margin passed (+1.369, +0.980 and +0.521 ns for the core clock
against 1.25, 0.75 and 0.375), global routing left 863 tracks of overflow
after its repair against 1,215 in gate20 (4,316,936 um of wire against
4,364,012), and the RC check on its own routing read a mean error of
-1.67% with 100% within 8%. Setup +0.548 ns and hold +0.039 ns in every
mode and corner, port skew 0.333 ns, clock pin slew 140.4 ps at tt, power
131.46 mW. Electrical had 20 pins over at ss:

- the fabric clock port's net, 974 um after the tree repair's copy of its
  root buffer (4 pins, 0.95 ns), as the core clock's in signoff-11,
- the scan mode input, which the flow's repair left driving one buffer
  1,325 um from the pin (0.95 ns),
- 14 pins of the scan enable tree: the ECO had split the mid
  ``scan_en_mid_0`` at the widest gaps between its trunks, so that it kept
  one trunk, a copy took one more and the last copy drove the other 12 over
  1,797 um (up to 0.91 ns), and the root net reached ``scan_en_top_0`` at
  0.85 ns.

ECO rules
---------

The ECO's clock pass and last pass took these rules (Clock trees, and
Floorplan, the section on the ECO):

- a buffer beside the pin of every input whose loads lie more than 400 um
  from it, a clock buffer for a clock,
- a ``clkbuf_16`` beside a trunk driver whose loads are over 0.6 ns at ss,
  for the loads beyond the widest gap (gate22's rule, with unchanged cells
  kept out of the fences),
- scan enable buffers split into parts of equal count along the longer side
  of their loads,
- a clock buffer in front of each leaf whose port registers are clocked
  more than 0.42 ns before the port registers' mean at ss,
- ``buf_16`` repeaters along the route of long nets whose worst load is over
  0.64 ns.

The input rule goes by distance, not slew: gate22's slew rule for trunks
passed over the core clock's port net, one of whose loads is an antenna
diode, and in r1 the repair pass read the scan mode net's load at 0.92 ns
at ss and left it. Sign-off's port
skew takes each register's arrival as the middle of its early and late
arrival at one corner; the ECO session holds the slow and the fast corner,
whose early arrivals are the fast corner's, so the leaf rule reads the late
arrival at ss, which with the 5% derates puts each offset 5% above
sign-off's.

========  =================================================  ========  ==========  =============  ======  =======
trial     flow                                               power     ss slews    port skew      setup   hold
========  =================================================  ========  ==========  =============  ======  =======
r1        table at 90%, ECO as in signoff-11                 131.46    20          0.333          +0.548  +0.039
e1        signoff-11's route, first ECO rules                133.90    4           0.498          +0.452  +0.041
e2        r1's route, ECO rules, route repeaters near aims   131.60    3           0.326          +0.545  +0.036
e3        r1's route, the rules above (corner within 30 um)  131.60    0           0.327          +0.545  +0.035
e4        as e3, corner within 100 um                        131.60    0           0.327          +0.545  +0.035
e5        signoff-11's route, the ECO of f6b7dde             133.89    1           0.438          +0.448  +0.054
========  =================================================  ========  ==========  =============  ======  =======

Power in mW at tt, slews counted at ss in func, port skew of the core
clock in ns, setup and hold the worst over every mode and corner.

In e1, on signoff-11's routing, the first form of the route repeaters put
each one on the free stretch nearest to equal parts of the route: the two
detoured nets ran along the die's west edge and its bottom over rows that
are full all the way, and the repeaters landed 1,075 to 1,528 um from
their points, which made the worst pin worse (1.59 ns). In e2 they went
only to points with a free stretch within 30 um, and the only such point
was 20 um from the driver, so each chain got a useless repeater; two chain
hops from the engine into the ``u_mat2`` fence, routed up the channel
east of the macros, along the north edge and down the west edge (2,489 and
2,584 um for some 880 um), stayed at 1.16 and 1.02 ns, and the scan enable
root net at 0.85 ns. In e3 the points lie between a tenth and nine tenths
of the route, a net with several loads is cut on the way to its worst
load (the scan enable root got two repeaters), and a net without such a
point gets one repeater at the corner of an L-shaped route if a free
stretch lies near it. The two hops found neither and were left, but the
last pass resized their drivers, the router took them again, and they came
out at 972 and 1,016 um. e3 and e4 gave the same finished DEF (SHA-256
``2f61982214c5...``): no corner qualified within 100 um either.

In e3 the slack, clocks and electrical checks passed, with the margins
of r1, since the ECO changes nothing before it.

The early-leaf rule first read the middle of the early and late arrival,
as sign-off does, but in the ECO's session the early arrival is the fast
corner's, and on signoff-11's routing it found ``u_est_out/est_frame_done``
only 0.320 ns early. Read on the late arrival at ss it found 0.480 ns and
put clock buffers in front of two leaves of ``u_est_out``. Trial e5 is the
committed ECO (f6b7dde) on signoff-11's routing: port skew 0.438 ns against
0.498 in e1, one slew miss at ss (a route repeater at 0.805 ns on one of
the detoured chain nets) against 19 in signoff-11, setup +0.448 ns, hold
+0.054 ns, power 133.89 mW. Trial e6 is the flow of f6b7dde from the
floorplan: its global-route and finished DEFs are those of r1 and e4.

Synthesis and the table
-----------------------

Synthesis reads the layer table for its wire estimates, so the table at
90% also changed the synthesized netlist (38,101 cells in sign-off's count
against 38,784), with the RTL unchanged. Sign-off's equivalence and rtl
checks passed on it in signoff-12. The project's own proof of the
synthesized netlist against the RTL (``make equiv``, 4 threads and 900 s)
did not decide it in CI on 4c011f0: 38 product bits of lane 3's multiplier
stayed open, each a cone of 1,292 gates over 35 inputs and registers; the
proofs of lanes 0 to 2 closed. With the synthesis stages given as hints,
as the synthesizer's reference job suggests, the same budget left 4,873
points open.

Trial s1 kept synthesis on the derived table, so that the netlist stayed
that of signoff-11 (the same SHA-256), with the 90% table in layout and the
ECO of f6b7dde. Its global-route margin failed at +0.032 ns against 0.375
(placement +1.581 and tree +1.164 ns passed), so it was stopped there.

The same job with 8 threads and 2,400 s (trial eqh3) still left 37
product bits of lane 3 open. A job on the synthesizer's independent
reference with the stages as hints (eqr) stopped on registers without a
partner, as the paired claim requires. Synthesis with ``-provable``, which
leaves out the rewrites that are hardest to prove (trial p1), gave a
netlist that the paired job proved equal to the RTL in 6 s, and its placed
netlist equal to it in 4 s. That netlist (37,995 cells in synthesis's own
count) took the layout through every stage margin (+1.266, +1.274 and
+0.463 ns), but the ECO of f6b7dde left it open:

========  ==========================================================  ======  ==================================
trial     ECO                                                         power   sign-off's slack, clocks, electrical
========  ==========================================================  ======  ==================================
p1        f6b7dde                                                     128.72  5 slews at ss (tie nets into
                                                                              ``u_mat2``); clock pin slew 251.4 ps
p2        leaves split at 300 um, moved only within 100 um, last      128.86  the same 5 slews
          pass twice
p3        p2 with a tie cell beside each far load of a tie cell       128.84  electrical passes; clock pin slew
                                                                              151.8 ps on 7 pins
p4        p3 with leaves over 0.2 ns at ss up one size, to            128.89  clock pin slew 155.9 ps on 32 pins
          ``clkbuf_16`` at most
p5        p3 with leaves smaller than ``clkbuf_8`` taking it          128.84  all pass; clock pin slew 149.5 ps
========  ==========================================================  ======  ==================================

Power in mW at tt (estimate). In p1 a leaf of three registers spread over
615 um was moved to a free stretch 475 um from their middle, and a port
register was then hung on it; the tie nets of ``u_mat2``'s unused port 1
address pins ran from tie cells 565 um away through repair buffers, routed
over 1,839 um. The flow's timing holds a tie net constant and reads no
slew on it, so no pass saw them. In p4 the larger leaves loaded their
trunks, and registers under other leaves went over the limit. p5 passed
slack (+0.249 ns setup, +0.046 ns hold), clocks (port skew of the core
clock 0.159 ns in func at ss, clock pin slew 149.5 ps at tt, 0.5 ps
inside the limit) and electrical; its finished DEF has the SHA-256
``9d6a90e66e37...``. Its flow is that of 0d92a0b.

Not checked
-----------

The trials were judged on the stage margins, sign-off's power check and
its slack, clocks and electrical checks. The rest of sign-off ran only in
the closing run.
