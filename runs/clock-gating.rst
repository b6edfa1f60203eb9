Clock gating trials
===================

Release 1.1 draws 159.9 mW on the workload at tt, of which 78 mW is fixed,
21.6 mW is the macros' clock pin energy and 60.3 mW is the logic
(runs/power-0.rst). The trials below took the gating changes through the
whole flow in private copies at 8 threads (4 for macro1), on the released
arrangement. Power is sign-off's power check run alone on each trial's
routed DEF (``signoff run ... --only power``), so it is the workload's
activity on that netlist with its extracted wires. The SRAMs have typical
models only, so every power figure is an estimate.

What each trial held
--------------------

========  ==========================================================  ==========================
trial     RTL and flow                                                result
========  ==========================================================  ==========================
macro1    macro clocks gated, capture flops behind a read gate,       power 140.21 mW on the
          engine as released (703e721 with the engine of d745eab)     route stage's DEF; the ECO
                                                                      stopped at a short
gate1     703e721: also the engine's 29 load-slot gates, queue,       stopped in detailed route
          lane and function unit gates                                (1,003 violations after
                                                                      seven iterations)
gate2     one load gate per value (94), the wrappers' gates joined    routed; power 125.89 mW;
          to the macro fences                                         setup -1.690 ns after
                                                                      routing
gate3     gate2 and a steering region for the probe FIFO              stopped at a short after
                                                                      routing
gate4     gate3 without the capture gates and without the fence       a short mended by routing
          rule for gates                                              again; the ECO's route did
                                                                      not close in 20 minutes
gate5     gate4 without the lanes' operand gates, with the ECO's      power 134.99 mW; setup
          route held to 10 minutes and its violations routed again    -0.228 ns; 45 slew misses
gate9     gate5 on 203dd7f (ECO setup repair), design repair in the   see Closure of the gated
          ECO                                                         design below
gate10    gate5 with gates split by their registers' places           global route failed
gate11    gate10 with smaller groups                                  detailed route stopped
gate12    gate9 without the value load gates                          power 145.25 mW
gate13    value gates split, copies driving without a tree            global route failed
gate14    gate5 with a third ECO pass that resizes only               29 slew misses
gate15    gate14 with a buffer for tree loads across a macro          ECO stopped
gate16    gate15 with buffers in front of early gates                 global route failed
gate17    gate15 without the value load gates                         power 145.19 mW
gate18    gate17 with more area for setup after global route          as gate17
gate19    gate16 with more area for setup after global route          global route failed
gate20    gate14 with buffers in front of early gates                 power 133.73 mW; 19 slew
                                                                      misses; grt margin short
gate21    gate20 with root and fence trunk copies beside their        grt margin -0.100 ns;
          drivers                                                     stopped in the ECO
gate22    signoff-11 with trunk buffers added in the ECO              7 slew misses; port skew
                                                                      0.504 ns
========  ==========================================================  ==========================

Macro clocks
------------

macro1 shows that the figure moves with the macro clocks: the macros'
power fell from 99.61 mW to 83.41 mW and the total from 159.90 to
140.21 mW, on the same outline, pins and workload. The capture flops'
read gates gave little and cost much. The tree builder gave each wrapper's
32 capture flops a tree of its own of about 40 ``clkbuf_16`` cells, one
leaf for each flop, in the channels beside the macro. In gate1 the gate
of ``u_noise_ram`` stood 480 um from its tree, and the capture flops were
clocked 2.78 ns after the mean of all registers at ss::

    core_clk    743 ports  mean 4.479 (ports 4.397)  spread 3.347  late +2.784 u_noise_ram/rdata0_q\[29\]$_DFF_P_

Joining the gates to the macro fences (gate2) brought the spread to
0.223 ns, but the trees stayed, and in gate3 the router left two nets of
the channel under ``u_mat2`` touching, which extraction refused. The
capture flops take every edge again since gate4. The macro clock gates
drive their macro pins with no tree below them.

The engine
----------

The first gating of the value chains' first places had one gate for each
load slot (gate1). The values of one slot lie all over the engine, so
each gate's tree crossed it: the core clock's tree grew from 884 to 1,730
buffers and 391,848 um of wire, global routing overflowed by 10,075
tracks, and detailed routing had 1,003 violations left after seven
iterations, when it was stopped. With one gate for each value (gate2 and
later) the tree holds about as many buffers (1,644 to 1,795), but the
trunk no longer crosses the engine for each slot: global routing
overflowed by 1,138 tracks before repair, and detailed routing closed.
The tree's latency came back to that of release 1.1 (2.97 to 3.36 ns in
gate4, against 3.02 to 3.38 ns).

The lanes' operand registers behind a gate (one a lane, open in the 105
of 120 lane slots that are used) left the equivalence check undecided on
76 product bits of lane 0 after its 900 s budget (eq5, on the synthesized
netlist of 74aa12d). The same check proved the netlist equal without that
gate (eq6). The saving was estimated at 0.16 mW (power-0), so the gate was
taken out (0c09f12), and the operand registers of the idle slots are
still loaded.

Placement
---------

In gate2 the probe FIFO went to the south-east corner next to the probe
pins, 700 um from the frame ring and from the memory host, where release
1.1 had it under the ring. The path from its count through the memory host
to the noise memory's select then missed setup by 1.69 ns after routing.
A steering region under the west half of the ring, taken out after global
placement like the configuration registers' one, holds it there since
gate3 (1,171 cells in the region, their middle at 1645, 849 um).

Routing
-------

In macro1, gate3 and gate4 the router reported no violation, and
extraction still found one net touching another (a data net into
``u_mat2`` twice, and in gate4 a tie net to a port 1 address pin of
``u_mat2``). The ECO stage now routes such nets again before it starts
(flow/route_mend.tcl), and in gate4 one round cleared it. In gate4 the
ECO's own route then kept four violations beside the state memory through
restarts for over 20 minutes. Since 942bda0 the ECO's route is held to
10 minutes, and the nets of any violation left are routed again.

Closure of the gated design
---------------------------

The trials gate9 to gate21 ran on a rebuilt machine, after the build
folders of the earlier trials were lost. Each took the whole flow at 8
threads, or at 4 or 6 where two ran side by side; release 1.1 rebuilt at 6
threads (rel11) gave signoff-8's margins and power to the last digit, so
the thread count does not move the results. Each was judged by the stage
margins, sign-off's power check and its slack, clocks and electrical checks
on the finished DEF (``signoff run ... --only slack,clocks,electrical``).

Global routing carries more than in release 1.1. The demand on the
global route grid was 437,769 tracks in rel11, 452,847 without the value
load gates (gate12) and 471,893 with them (gate9), and the overflow after
global routing 1,130, 2,533 and 5,567 tracks. With the value gates the
core clock tree holds 1,899 buffers against 918, 683 of them under the 94
value gates. A value's 24 first places lie in the engine's bit slices,
600 to 1,000 um from end to end, so each gate needs a tree across the
engine::

    clock gate family                         gates  buffers under  sinks
    u_engine/value[*].place[0].load.u_gate    94     683            2218
    u_engine/u_chain_gate                     1      124            1368

Splitting each gate before the tree into copies for groups of nearby
registers did not shorten the wires. With groups within 200 um (gate10)
the copies' registers still lay 280 to 430 um apart and the tree kept
1,864 buffers, and global routing stopped on congestion. With groups within
100 um (gate11) the tree fell to 1,518 buffers, but detailed routing did
not converge. Copies that drive their few registers without a tree (gate13)
took the tree to 570 buffers and added more enable and clock wire than
they saved (4,644 mm of global route against 4,341 mm). The split was
taken out.

The margin after global routing was missed in every trial with the value
gates. In gate9, 285 of the 300 paths under the margin launched from the
registers under one trunk buffer of the core clock. Its net drove one
buffer 17 um away and one 487 um away across the state memory, and its
wire rose from 0.18 pF on the placement estimate to 0.77 pF on the global
routes::

    clkbuf_6_3_0_core_clk/X (clkbuf_16)  0.78 pF  slew 1.16  1.01 ns   after global route
    clkbuf_6_3_0_core_clk/X (clkbuf_16)  0.19 pF  slew 0.30  0.49 ns   after the tree

A buffer of its own, beside the driver, for loads across a macro (gate15)
took that margin from -0.390 to +0.317 ns, but cost the tree stage's
margin (+0.451 ns against 0.75) and, without the value gates (gate17), put
41 register clock pins over the clock slew limit. It was taken out. The
setup repair after global routing with the placement's area trade (gate18)
changed nothing.

The port skew failed sign-off at 0.548 ns in gate9 and gate14: the 65
output registers behind ``u_est_out/u_out_gate`` were clocked 0.55 ns
before the core clock's mean. A clock buffer in front of a gate whose port
registers are more than 0.2 ns early (gate20) passed the clocks check.

The ECO's repair pass buffers and reroutes long nets in the channels beside
the macros, and its own new wires detour there. In gate9, 68 slew misses at
ss were left, on ECO chain buffers and on nets into ``u_mat2``, whose
routes ran 2.6 mm for a distance of 0.8 mm. A third pass that resizes
drivers on the repair pass's extraction (gate14) left 29, and gate20 19.
The resize pass takes no cell into a fence, since the fence rule applied
again moved the repair pass's repeaters into the fences and legalization
failed (gate15).

The global route is close to its limit: adding one clock buffer (gate16),
or more repair area after global routing (gate19), made it stop on
congestion in the next run.

In gate20 the slew misses left were the clock port's net, which a copy of
the root buffer at the middle of its loads had taken to 962 um, a trunk net
that fed 12 leaves of the ``u_mat1`` and ``u_mat2`` fences over 1,888 um
and that the tree repair holds back from splitting into the channels, and
two ECO chains from ``u_mat2``'s channel whose routes ran 2.8 mm. Copies of
the root and of such trunk drivers kept beside their drivers (gate21) made
the tree deeper elsewhere: 239 slew misses before the ECO against 120, and
-0.100 ns after global routing. It was stopped and taken out. A buffer
beside each trunk driver whose loads' slew was over 0.6 ns at ss in the ECO
(gate22, on signoff-11's layout) took the misses from 19 to 7, but moved
the clock's mean so that two output registers of ``u_est_out`` came 0.504
ns early, over the port skew limit; it was not kept. The core clock port's
net, which sign-off reads at 0.95 ns, read under 0.6 ns on the ECO's own
extraction and was not touched.

========  ======  ==========  ==========  ============  ==========  ========
trial     power   grt margin  ss slews    port skew     setup       hold
========  ======  ==========  ==========  ============  ==========  ========
gate9     135.12  -0.390      68          0.549 (fail)  +0.052      +0.027
gate14    135.04  -0.390      29          0.548 (fail)  +0.129      +0.026
gate17    145.19  +0.264      7           0.563 (fail)  +0.519      +0.107
gate20    133.73  +0.162      19          pass          +0.446      +0.064
========  ======  ==========  ==========  ============  ==========  ========

Power is in mW, margins and slack in ns at ss on the stage's or sign-off's
timing. The SRAMs have typical models only, so the power is an estimate.

The misses left in signoff-11 were closed afterwards with a recalibrated
layer table and new ECO rules (runs/gated-closure.rst, runs/signoff-12.rst).

Not checked
-----------

The trials were judged on the stages' timing reports, sign-off's clock
and power checks and the tree stage's port report. No trial but the
closing run was taken through the whole sign-off.
