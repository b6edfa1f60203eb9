Fourth whole sign-off
=====================

``make signoff`` in a clean clone of commit 2335457 (flow of 308a6e7: fill
layer file named on the command line, two-pass ECO, buffers at SRAM outputs
over their load limit; RTL frozen at 39694fe) ran every stage from the
technology set-up to GDS in one call, then
``signoff run signoff/ekf_tracker.toml -j 8 --record`` and the project's own
checks. Synthesis and the layout stages took 7 minutes and the sign-off run 32, on
8 cores. The sign-off ended::

    SIGNOFF OPEN ekf_tracker (not signed off): 27 passed; open: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Every failing item was on the pending list. DRC and LVS passed for the
first time (fill on its own layers, one VPWR net), as did placement, slack
in every mode and corner, antenna, IR drop, power and the function checks.

=================================  ==================  ==================  ==========
figure                             signoff-3           signoff-4           limit
=================================  ==================  ==================  ==========
setup slack, every mode, ss        +0.381 ns           +0.895 ns           0
hold slack, worst                  +0.100 ns           +0.086 ns           0
slew misses, func, ss              161                 147                 0
load misses, func, ss              7                   1                   0
slew / load misses, func, ff       13 / 1              1 / 1               0
core clock port skew, ss           0.538 ns (1)        0.505 ns (1)        0.5 ns
DRC and LVS                        fill layers         pass
power (estimate)                   160.3 mW            160.2 mW
static IR drop (estimate)          0.43%               0.43%               3%
=================================  ==================  ==================  ==========

The report's lines for the open items::

    fail slew/func/ss_100C_1v60: 147 pins over; worst u_mat0/_068_/A 1.637 ns (at most 0.75), ANTENNA_42/DIODE 1.637 ns (at most 0.75)
    fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_noise_ram/u_macro/dout0[12] 36.29 fF (at most 27.56)
    fail slew/func/ff_n40C_1v95: 1 pins over; worst rebuffer33794/A 0.7812 ns (at most 0.75)
    fail port_skew/func/ss_100C_1v60/core_clk: 0.50494 ns (at most 0.5), u_mat2/rdata0_q[3]$_DFF_P_/CLK at 4.284, mean 3.779; 1 of 742 port registers over

Of the slew misses at ss in the same layout's report (an earlier
``--only clocks,electrical`` run on the eco-4 layout gave the same
classes), about 90 are scan enable pins of the SRAM wrappers' registers and
22 the inputs of the scan enable trunks, whose root net spans the die; the
rest are long nets into the ``u_mat2`` input registers and a few repair
buffers. The functional constraints hold the scan enable at 0, under which
the flow's own reports did not show these slews, so the ECO did not see
them. The port skew miss is one capture register of ``u_mat2``, clocked
through two heavily loaded trunk buffers (``clkbuf_6_1_0`` and
``clkbuf_7_10__f``, 0.5 ns of slew at ss) and a leaf of its own.

The project's own checks in the same call: check-floorplan 19 passed and
``unit_placement`` open as listed, with its nine doctored cases caught;
check-place clean; check-margins fails after placement (-0.068 ns against
1.25) and meets the tree and global-route margins; check-rc passes; the
scan shift and four-state checks pass with their doctored cases caught.
