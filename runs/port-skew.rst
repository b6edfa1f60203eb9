Port skew at the tree stage
===========================

Sign-off holds every register on a port path within 0.5 ns of its clock's
mean arrival at every corner (0.6 ns for the fabric clock). That mean is
taken over all registers of the clock, and the port delays count from it.
The tree builder balances all sinks against its skew bound and does not
single out port registers, so until these runs only the ECO's clock pass
acted on them, after routing. Every run here took the netlist and
placement of signoff-8 (the released arrangement) through the tree stage
and global routing in a private copy with 4 threads.

What the tree stage does
------------------------

The tree stage measures the port registers twice, once the tree is built
and at the end of the stage, on estimated wires at ss, and writes
``4_port_skew.rpt`` into the stage's reports (``flow/cts_ports.tcl``). A
port register is one that a data input reaches or that reaches an output.
Inputs with more than 200 endpoints (resets and test controls) and clock
gates are left out, and a scan input counts, since it reaches only the
first register of its chain. This finds 742 core clock and 218 fabric
clock registers under the flow's constraints, against 741 and 218 in
sign-off's functional mode. The offsets are read from late arrivals, which
carry the 5% late derate, so they read about 5% above sign-off's figure,
which lies midway between early and late. For each clock the report gives
the count, the mean of all registers and of the port registers, the spread,
and the latest and earliest port register::

    after the tree
    core_clk    742 ports  mean 3.303 (ports 3.311)  spread 0.438  late +0.321 u_mat2/addr0_q\[7\]$_DFFE_PP_  early -0.117 ...
    end of the stage
    core_clk    742 ports  mean 3.305 (ports 3.314)  spread 0.461  late +0.319 u_mat2/addr0_q\[7\]$_DFFE_PP_  early -0.141 ...

The moves tried in skew-1 to skew-4 and skew-6 (in the flow of 0de1ab4,
where ``CTS_PORT_SKEW_AIM`` in ns set the aim) took every port register
that lay further than the aim from its clock's mean. Each was tried on up
to four leaves of the same source (the same clock gate, or none) within
150 um that promised to bring it closer, each timed in place on fresh
estimates, and then on a clock buffer of its own beside it, fed ahead of
its leaf buffer for a late register and behind it for an early one. The
first place within the aim was kept, or else the best one if it gained
50 ps. A register was clocked earlier only where the setup slack at its
inputs kept the stage margin after the shift, and later only where the
slack at its output did. Hold was repaired after global routing.

No run with moves reached a finished layout (see below), so the moves were
taken out of the flow again, and the tree stage only reports. The tree and
global route databases of skew-5 (report only) have the same DEF checksums
as those of the unchanged flow (skew-0) and the same timing as signoff-8.
skew-7 and skew-8 checked the flow of eb27738 with the moves off and on
(aim 0.2 ns): they wrote the same databases as skew-0 and skew-4.

Cause
-----

In the tree of the released arrangement every port register but one lies
within 0.15 ns of the mean at ss. The exception is ``u_mat2/addr0_q[7]``,
the first register of a scan chain, 0.319 ns late at the end of the stage.
Its leaf buffer ``clkbuf_leaf_86_core_clk``, a ``clkbuf_16`` at (712, 1088),
drives this register alone, 325 um away at (524, 952) in the ``u_mat2``
fence. Most registers around it also hang on leaves of their own, 0.19 to
0.53 ns late, but no other late register is on a port path. The earliest
leaves within 150 um of the register are about 0.2 ns late themselves, so a
move gains about 0.1 ns. On signoff-8's tree database a clock buffer of its
own fed from the trunk ahead of its leaf made it later, not earlier (+0.40
ns), because the 325 um wire then hangs on a weaker driver. Hung straight
on that trunk, the register would take the trunk's slew at the end of the
same wire.

Moving the register ahead of the setup repair (skew-1) chose a leaf 35 um
away, but the placement of memory input registers next to their macro pins
at the end of the stage moved the register and took 36 ps back (0.219 to
0.255 ns). skew-3 and skew-4 therefore move registers after legalization.

Port registers against the mean at ss, end of the tree stage:

========  =========  =====  ==========  ========  ========  ========
run       clock      count  mean (ns)   latest    earliest  spread
========  =========  =====  ==========  ========  ========  ========
skew-5    core_clk   742    3.305       +0.319    -0.141    0.461
skew-5    fabric     218    1.817       +0.004    -0.009    0.013
skew-1    core_clk   742    3.305       +0.255    -0.141    0.396
skew-2    core_clk   742    3.305       +0.262    -0.142    0.404
skew-3    core_clk   742    3.305       +0.200    -0.141    0.341
skew-4    core_clk   742    3.305       +0.205    -0.141    0.346
========  =========  =====  ==========  ========  ========  ========

The latest register is ``u_mat2/addr0_q[7]`` in every run and the earliest
``u_engine/lane[1].u_lane/u_mul/product[42]``, the last register of a scan
chain. The fabric clock's figures are the same in every run, and no fabric
register was moved.

Runs
----

==========  ===============================================  ===============  =========  ==========  ====================
run         tree stage                                       addr0_q[7]       tree       global      routed layout
                                                             at the end       margin     route
==========  ===============================================  ===============  =========  ==========  ====================
skew-0      unchanged flow                                   (+0.319)         +1.211     +0.453      not routed
skew-1      moves ahead of setup repair, aim 0.2 ns          +0.255           +1.210     +0.305      not routed
skew-2      moves between setup and hold repair              +0.262           +1.209     +0.103      not routed
skew-3      as skew-1, and again after legalization          +0.200           +1.210     +0.350      two shorts
skew-4      moves after legalization only, aim 0.2 ns        +0.205           +1.211     +0.732      two shorts
skew-5      report only                                      +0.319           +1.211     +0.453      not routed
skew-6      skew-1 again, taken to routing                   +0.255           +1.210     +0.305      three shorts
==========  ===============================================  ===============  =========  ==========  ====================

skew-0 wrote no report, and its figure is that of skew-5, whose database is
the same. Margins are the worst func setup slack of the core clock at ss, against
0.75 ns after the tree and 0.375 ns after global routing. The worst hold at
ff after global routing was +0.114 to +0.141 ns (+0.141 ns unchanged).

The tree stage's margin moved by 2 ps at most, but after global routing the
worst slack ranged from +0.103 to +0.732 ns, on engine paths
(``u_engine/u_func/y_q``, a lane multiplier) far from the one register
moved. The repair after global routing started from 34 to 296 failing ends
in these runs (133 unchanged), so a change of one clock pin at the tree
stage changes its outcome by several hundred picoseconds either way. The
stage margin check failed in skew-1, skew-2, skew-3 and skew-6.

In skew-3, skew-4 and skew-6 the router finished with no violations, but
the ECO's extraction found two or three nets that touch another net's
metal and kept no parasitics, which stopped the ECO. In skew-6 these were
``u_mat2/net96942``, ``net99645`` and ``net99718``.

Every faulty net runs between ``u_mat2`` and the west edge of the die. In
signoff-8 four nets take that strip, all of them tie-offs of the memory's
unused port, which run up to its pins near the top of the core. In skew-6
thirteen do: three such tie-offs (``addr1[0]`` is among the faulty nets)
and ten nets of 0.5 to 2.6 mm, seven of them from buffers near (750, 495)
to the data input registers of ``u_mat2``. The net into
``u_mat2/din0_q[6]`` runs 2,534 um up the west edge, where signoff-8 routed
it 1,010 um straight north. skew-4's faulty nets were of the same kind (a
``buf_12`` net along the rows south of ``u_mat2`` and the net into
``u_mat2/din0_q[30]``), and skew-3's were the tie-offs of ``addr1[1]`` and
``clk1``. These nets would cross the most congested gcells of the global
route, near (590, 930) at the south-east corner of ``u_mat2``, which head
the congestion report in every run, signoff-8's included. Small changes of
the netlist at the tree stage decide whether they are routed straight
through or round the macro.

Not checked
-----------

No run with moves reached the finish stage (three of three routed runs
stopped at the ECO), so sign-off's port skew, clock
pin slew, setup and hold were not measured for any of them, and they
cannot be compared with signoff-8 (port skew 0.271 ns, setup +0.795 ns,
hold +0.125 ns, clock pin slew 135.7 ps at tt). No sign-off check was run
in this series. The port registers were measured at ss alone; the fast
corner was not. The hold repair that the moved register needed after
global routing was not separated from the rest of that repair.

With the clock gating (signoff-11)
----------------------------------

With the gating of the power recovery, sign-off's port skew failed at
0.548 ns in trials gate9 and gate14: the 65 output registers behind
``u_est_out/u_out_gate`` were clocked 0.55 ns before the core clock's mean,
and ``u_mat2/addr0_q[7]``, the late register of release 1.1, was no longer
the worst. The tree stage now puts clock buffers in front of a gate whose
port registers are more than 0.2 ns early on average (one, in front of
``u_out_gate``). Its report in signoff-11, at ss on estimated wires::

    after the tree
    core_clk    742 ports  mean 3.920 (ports 3.957)  spread 0.570  late +0.217 u_probe_in/active$_DFF_PN0_  early -0.353 u_est_out/sent\[3\]$_DFFE_PN1P_

    end of the stage
    core_clk    742 ports  mean 3.921 (ports 3.957)  spread 0.614  late +0.263 u_ring_ram/din0_q\[9\]$_DFFE_PP_  early -0.351 u_est_out/sent\[3\]$_DFFE_PN1P_

Sign-off then read 0.499 ns at ss (limit 0.5), the earliest register
``u_est_out/est_frame_done`` at 3.630 ns against a mean of 4.129 ns, and
0.281 ns at tt. The check passes by 1.4 ps. The late side is within
0.3 ns, so no late register was moved. The early single registers of the
output unit that no gate covers are not balanced.

With the calibrated table and the ECO's leaf rule (signoff-12, signoff-13)
-------------------------------------------------------------------------

With the layer table at 90% of the derived capacitance, the tree stage's
report in signoff-13, at ss on estimated wires, reads::

    after the tree
    core_clk    742 ports  mean 3.375 (ports 3.359)  spread 0.407  late +0.338 u_est_out/est_frame_done$_DFF_PN0_  early -0.070 u_cfg_regs/g_geom\[2\].count\[0\]$_DFFE_PN0P_

    end of the stage
    core_clk    742 ports  mean 3.375 (ports 3.359)  spread 0.407  late +0.338 u_est_out/est_frame_done$_DFF_PN0_  early -0.070 u_cfg_regs/g_geom\[2\].count\[0\]$_DFFE_PN0P_

(spread 0.197 ns in signoff-12).

Sign-off read 0.159 ns at ss in func (limit 0.5), the earliest register
``u_est_out/est_valid`` at 3.373 ns against a mean of 3.532 ns; 0.106 ns
at tt and 0.077 ns at ff. The fabric clock's port registers are within
0.080 ns of their mean at ss (limit 0.6). In signoff-12, on the netlist
synthesized without ``-provable``, it read 0.232 ns.

The ECO now also puts a clock buffer in front of a leaf whose port
registers it reads more than 0.42 ns before the port registers' mean
(runs/gated-closure.rst). On the routing of signoff-12 and signoff-13 no register was that
early, so it added none. On signoff-11's routing (trial e5) it delayed the
two leaves of ``u_est_out``'s early output registers, and sign-off's port
skew went from 0.498 to 0.438 ns.
