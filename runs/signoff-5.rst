Fifth whole sign-off
====================

``make signoff`` in one call from a clean clone of commit 98caae1 (flow of
c54d420: the scan enable tree's mid and top levels added after the clock
tree, scan enable slews read with the flow's constraints in the ECO; RTL
frozen at 39694fe). Synthesis and the layout stages took 11 minutes and
``signoff run signoff/ekf_tracker.toml -j 8 --record`` 41, on 8 cores. The
layout repeats full-route-8 exactly (the same ECO figures at every step).
The sign-off ended::

    SIGNOFF OPEN ekf_tracker (not signed off): 27 passed; open: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

=================================  ==================  ==================  ==========
figure                             signoff-4           signoff-5           limit
=================================  ==================  ==================  ==========
setup slack, every mode, ss        +0.895 ns           +0.682 ns           0
hold slack, worst                  +0.086 ns (ff)      +0.093 ns (ff)      0
slew misses, func, ss / tt / ff    147 / 35 / 1        71 / 7 / 0          0
load misses, func, ss / tt / ff    1 / 1 / 1           1 / 1 / 0           0
core clock port skew, ss           0.505 ns (1)        0.507 ns (1)        0.5 ns
DRC and LVS                        pass                pass
power (estimate)                   160.2 mW            159.6 mW
static IR drop (estimate)          0.43%               0.43%               3%
=================================  ==================  ==================  ==========

The report's lines for the open items::

    fail slew/func/ss_100C_1v60: 71 pins over; worst u_mat2/din0_q[15]$_DFFE_PP_/D 1.475 ns (at most 0.75), u_mat2/din0_q[25]$_DFFE_PP_/D 1.294 ns (at most 0.75)
    fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_noise_ram/u_macro/dout0[9] 29.65 fF (at most 27.56)
    fail slew/func/tt_025C_1v80: 7 pins over; worst u_mat2/din0_q[15]$_DFFE_PP_/D 1.048 ns (at most 0.75), u_mat2/din0_q[25]$_DFFE_PP_/D 0.9058 ns (at most 0.75)
    fail port_skew/func/ss_100C_1v60/core_clk: 0.5069 ns (at most 0.5), u_mat2/rdata0_q[3]$_DFF_P_/CLK at 4.3, mean 3.793; 1 of 742 port registers over

The 71 pins over the slew limit at ss, from the report's list of the
functional mode:

============================================  =====
pins                                          count
============================================  =====
inputs and outputs of clock tree buffers      27
scan enable trunk inputs and one mid output   13
antenna diodes on those and other long nets   9
``u_mat2`` input register pins                8
repair and ECO buffers, one hold buffer       10
other register pins                           4
============================================  =====

The scan enable pins of the SRAM wrappers' registers (about 90 in
signoff-4) are gone; the mids still leave 12 trunk inputs over the limit.
The clock tree's own trunks (``clkbuf_6_0_0``, ``clkbuf_7_0__f`` to
``clkbuf_7_6__f``) and the leaves below them are over 0.75 ns at ss: these
trunk buffers each drive 10 to 17 loads across long wires, the same kind of
trunk that makes the one port register late. The ECO does not touch the
trunks. None of these misses is over the limit at ff.

The project's own checks in the same call, which ended 75 minutes after it
began with exit status 2 because check-margins failed:

- check-floorplan: 19 passed, ``unit_placement`` open as listed; its nine
  doctored cases caught.
- check-place: constraints, placement and supplies clean.
- check-margins: placement -0.068 ns against 1.25 ns and global route
  +0.228 ns against 0.375 ns fail; the tree's +0.848 ns against 0.75 ns
  passes. The scan enable levels added after the tree took the global-route
  slack from +0.790 ns (signoff-4) to +0.228 ns.
- check-rc: 100% of 1,000 endpoints within 8%, mean error +2.06%.
- check-scan: eight chains shifted on the placed netlist; four doctored
  netlists caught.
- check-xprop: no unknown control output on the RTL or the placed netlist;
  two doctored netlists caught.

Not run: a third ECO pass for the trunk nets, a clock tree with more trunk
levels, and new tiles for the scan enable mids.
