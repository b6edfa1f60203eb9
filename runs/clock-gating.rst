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
gate5     gate4 without the lanes' operand gates, with the ECO's      see runs/power-1.rst
          route held to 10 minutes and its violations routed again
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

Not checked
-----------

The trials were judged on the stages' timing reports, sign-off's clock
and power checks and the tree stage's port report. No trial but the
closing run was taken through the whole sign-off.
