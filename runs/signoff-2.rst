Second whole sign-off
=====================

The third routed layout (run full-route-3, flow of commit e9fd986, in which
buffers that link members of one fence join it) was judged by a whole
``signoff run signoff/ekf_tracker.toml -j 8 --record``, with the sources and
sign-off configuration of commit c11c969 (RTL frozen at 39694fe). The run
took 43 minutes on 8 cores, wrote ``runs/signoff.csv``, and ended::

    SIGNOFF FAIL ekf_tracker (not signed off): 23 passed; failed: placement, drc, lvs, slack, clocks, electrical

Function, logic, grid, routing, antenna, power, IR drop, corners,
parasitics, sdc, constrained, exceptions and goals passed again.

=================================  ==================  ==================  ==========
figure                             signoff-1           signoff-2           limit
=================================  ==================  ==================  ==========
setup slack, func, ss              -2.429 ns (16)      -0.003 ns (1)       0
hold slack, worst                  +0.129 ns           +0.056 ns (ff)      0
slew misses, func, ss              721                 508                 0
load misses, func, ss              58                  18                  0
clock pin slew at tt               1008.3 ps (119)     768.6 ps (125)      150 ps
placed cells                       54,514              57,476              76,000
power (estimate)                   166.0 mW            167.8 mW
static IR drop (estimate)          0.48%               0.48%               3%
router violations                  0                   0                   0
=================================  ==================  ==================  ==========

The one setup miss::

    fail setup/func/ss_100C_1v60: -0.002853 ns (at least 0), u_mat2/rdata0_q[20]$_DFF_P_/Q to u_mem_host/rsp_rdata_q[20]$_DFFE_PN0P_/D; 1 of 21568 endpoints miss

The fence links halved the slew and load misses and took the setup misses
from 16 to one. The remaining slew and load misses are long nets into the
input registers of ``u_noise_ram`` and ``u_state_ram`` and out of the
``u_mat2`` capture registers, which the detailed router lengthened after the
last repair. The clock slew misses are the input registers of
``u_noise_ram``, whose leaf buffers were still legalized outside the fence.
The taps, the fill layers and the VPWR opens are as in signoff-1.

The next flow (full-route-5, commit 4db9f1c) puts clock leaves and repeater
chains of one fence into it and maps fill to the right layers, which brought
every SRAM clock pin under 150 ps at the typical corner. Its setup at ss was
-1.991 ns by the flow's own report, on the enables of ``u_noise_ram``'s input
registers, so it was not taken to sign-off. Not run: an ECO on the routed
database for the last setup and slew misses.
