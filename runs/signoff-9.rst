Ninth and tenth whole sign-offs, the released layout rebuilt
============================================================

Both runs are ``make signoff`` in one call from a clean clone, on 8 cores.
signoff-9 took commit 331a67d, after the turned arrangement's scripts
(``flow/outline_turned.tcl``, ``flow/floorplan_turned.tcl``, the pin
clusters in ``flow/pins.tcl``) and the die and core following
``FLOORPLAN_ARRANGEMENT`` in ``flow/config.mk``. signoff-10 took commit
dd72aa5, which adds the tree stage's report of the port registers
(``flow/cts_ports.tcl``, runs/port-skew.rst). Neither commit changes the
first arrangement, which stays the floorplan of the block, and the ``make
test`` of CI now runs the host path's unit benches as well.

signoff-9 took 49 minutes and signoff-10 50. The finished DEF of each has
the same SHA-256 as signoff-8's (``b6a739b778a6...``), every figure of
their reports equals signoff-8's but for run times, and each ``--record``
rewrote ``runs/signoff.csv`` with the same content. Both ended::

    SIGNOFF OPEN ekf_tracker (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

The only open item is the die area goal, whose pending row now gives the
limit that the four arrangements show (runs/outline-4.rst). The project's
own checks all pass in both runs, so ``make signoff`` exited 0. The
figures are those of runs/signoff-8.rst: setup +0.795 ns and hold
+0.125 ns in every mode and corner, port skew 0.271 ns, clock pin slew
135.7 ps at tt, no slew, load or fanout miss, IR drop 0.44% and power
159.9 mW (estimates on the SRAMs' typical models), stage margins +1.375,
+1.211 and +0.453 ns, RC correlation 100% within 8% with a mean of
+2.01%.

In signoff-10 the tree stage's report reads, at ss on estimated wires::

    end of the stage
    fabric_clk  218 ports  mean 1.817 (ports 1.816)  spread 0.013  late +0.004 u_req_fifo/u_rd_gray_sync/chain\[5\]$_DFF_PN0_  early -0.009 u_ahb_slave/hrdata_q\[4\]$_DFFE_PN0P_
    core_clk    742 ports  mean 3.305 (ports 3.314)  spread 0.461  late +0.319 u_mat2/addr0_q\[7\]$_DFFE_PP_  early -0.141 u_engine/lane\[1\].u_lane/u_mul/product\[42\]$_DFF_P_

Release 1.1 (the layout of a4735b6) is therefore unchanged, and its views,
integration notes and release bars stand.
