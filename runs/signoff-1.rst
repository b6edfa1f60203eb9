First whole sign-off
====================

The first routed layout (run full-route-1, flow of commit 47fa721) was judged
by a whole ``signoff run signoff/ekf_tracker.toml -j 8``, with the sources and
sign-off configuration of commit b6987ac. The RTL is the same in both commits
(last RTL change 39694fe). The run took 39 minutes on 8 cores and ended::

    SIGNOFF FAIL ekf_tracker (not signed off): 23 passed; failed: placement, drc, lvs, slack, clocks, electrical, record

Every check of function and logic passed: bench, coverage (98.7% of lines,
98.1% of branches), mutants (28 of 30, 18 of 20), gate simulation, size,
equivalence, rtl, structure and crossings. So did grid, routing (no router
violation), antenna, power, IR drop, corners, parasitics, sdc, constrained,
exceptions and goals.

Figures
-------

=================================  ==========================  ==================
figure                             measured                    limit
=================================  ==========================  ==================
setup slack, func, ss              -2.429 ns (16 endpoints)    0
hold slack, all modes and corners  +0.129 ns                   0
setup slack, shift and capture     +8.185 ns                   0
placed cells                       54,514                      76,000
synthesized cells                  38,644                      114,000 (1.5 x)
power (workload, tt, estimate)     166.0 mW, 99.6 mW macros
static IR drop                     0.48% (8.64 mV)             3%
bench frame cycles                 384                         400
bench latency cycles               569                         800
router violations                  0                           0
=================================  ==========================  ==================

The power and IR figures rest on the SRAMs' typical-only models and on the
9 mW and 6 mW that the specification gives each macro, so they are
estimates. So is every slack on a path that touches an SRAM.

Failures
--------

Report lines::

    fail setup/func/ss_100C_1v60: -2.4287 ns (at least 0), u_noise_ram/rdata0_q[5]$_DFF_P_/Q to u_mem_host/rsp_rdata_q[5]$_DFFE_PN0P_/D; 16 of 21568 endpoints miss
    fail slew/func/tt_025C_1v80: 1008.3 ps (at most 150), u_mat2/din0_q[24]$_DFFE_PP_/CLK; 119 of 8793 pins over
    fail slew/func/ss_100C_1v60: 721 pins over; worst load_slew28672/A 10.46 ns (at most 0.75)
    fail capacitance/func/tt_025C_1v80: 29 pins over; worst load_slew29101/X 539.3 fF (at most 130), u_mat2/rdata0_q[25]$_DFF_P_/Q 501.2 fF (at most 163)
    fail taps: 7 cells lie on a well with no tap cell: u_noise_ram/u_macro_128 at (1481.66, 1360) ...
    fail gds/wires: 5 shapes of the database are missing from the GDS: met1 fill, which belongs on layer 36/28 ...
    fail opens: VPWR is in 17 pieces, the smallest with rebuffer1266/VPB (1485.11, 1024.08)

The setup misses, the clock slew and most slew and load misses have one
cause. Buffers that repair and the clock tree add to nets of the fenced
capture and driver cells beside each macro join no fence, so legalization put
them outside the channels, and the nets ran out of the channel and back. The
worst nets are the host read paths from the capture registers to
``u_mem_host`` and the clocks of the input registers of ``u_mat2``. The flow
now lets buffers that only link members of one fence join it (commit
e9fd986).

The taps fail on tie cells of the unused SRAM read ports, in the two rows
above the top macros, which hold no tap. The fill shapes were streamed to the
wrong GDS layers, which fails the check of the GDS against the database in
both decks. The cause of the VPWR opens has not been found yet. The smallest piece is
the n-well pin of ``rebuffer1266``.

Not run: ``record`` needs a run with ``--record``, which waits for a layout
that is worth recording.
