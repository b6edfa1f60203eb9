Third whole sign-off
====================

``make signoff`` in a clean clone of commit fd2555e (RTL frozen at 39694fe)
built the technology set-up, the synthesis and every layout stage with the
ECO stage, and was stopped at the start of the sign-off to take in the
pending rows of bc29423. Called again in the same clone at bc29423, it
redid every layout stage (the input list fault described in
``runs/eco.rst``, with the same figures at every stage), then ran
``signoff run signoff/ekf_tracker.toml -j 8 --record`` and the project's own
checks. From the second call to the end took 62 minutes on 8 cores, about
38 of them in the sign-off run. The sign-off ended::

    SIGNOFF FAIL ekf_tracker (not signed off): 25 passed; failed: drc, lvs, clocks; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

=================================  ==================  ==================  ==========
figure                             signoff-2           signoff-3           limit
=================================  ==================  ==================  ==========
setup slack, every mode, ss        -0.003 ns (1)       +0.381 ns           0
hold slack, worst                  +0.056 ns (ff)      +0.100 ns           0
slew misses, func, ss              508                 161                 0
load misses, func, ss              18                  7                   0
clock pin slew at tt               768.6 ps (125)      passes              150 ps
core clock port skew, ss           0.285 ns            0.538 ns (1)        0.5 ns
tap check                          7 cells             passes
VPWR pieces                        17                  1 (passes)          1
fill on its GDS layers             no                  no
power (estimate)                   167.8 mW            160.3 mW
static IR drop (estimate)          0.48%               0.43%               3%
=================================  ==================  ==================  ==========

What the report says of each failure::

    fail slew/func/ss_100C_1v60: 161 pins over; worst rebuffer3601/A 3.922 ns (at most 0.75), hold45509/X 3.908 ns (at most 0.75)
    fail capacitance/func/ss_100C_1v60: 7 pins over; worst hold45509/X 213.5 fF (at most 81.49), hold45298/X 172.9 fF (at most 81.49)
    fail capacitance/func/ff_n40C_1v95: 1 pins over; worst u_noise_ram/u_macro/dout0[12] 46.54 fF (at most 27.56)
    fail port_skew/func/ss_100C_1v60/core_clk: 0.53803 ns (at most 0.5), u_mat2/rdata0_q[3]$_DFF_P_/CLK at 4.318, mean 3.78; 1 of 742 port registers over
    fail pending/slew/*: nothing fails under the pending row ekf_tracker:clocks:slew/*: remove the row
    fail gds/wires: 5 shapes of the database are missing from the GDS: met1 fill, which belongs on layer 36/28, ...

The taps in every row stretch closed the tap check and the VPWR opens. The
ECO closed setup (from +0.860 ns at the route stage to +0.381 ns as signed
off) and the clock slew. Its single pass read hold at -0.524 ns on the old
wires of the clock leaves that it had moved, and the hold repair that
followed put buffers on long nets: ``hold45509`` and ``hold45298`` lead the
slew and load misses. The fill was still streamed by the platform's layer
file, since the platform's settings replace the design's layer file: the
fix of 4db9f1c never took effect.

The project's own checks in the same call:

- check-floorplan: 19 of 20 items; ``unit_placement`` fails
  (``u_cfg_regs`` at y = 755 um), as listed.
- check-place: constraints, placement and supplies clean.
- check-margins: placement -0.068 ns against 1.25 ns fails; the tree
  (+1.225 against 0.75 ns) and global routing (+0.790 against 0.375 ns)
  meet their margins.
- check-rc: 100% of 1,000 endpoints within 8%, mean error +2.20%.
- check-scan: eight chains shifted on the placed netlist, four doctored
  netlists caught.
- check-xprop: no unknown control output on the RTL or the placed netlist,
  two doctored netlists caught.

The next flow (308a6e7) names the fill layer file on the command line and
runs the ECO in two passes, so that hold and slew are judged on the moved
leaves' routed wires.
