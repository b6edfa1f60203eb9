=============
Stage margins
=============

The stage check holds the worst func setup slack at ss to 1.25 ns after
placement, 0.75 ns after the clock tree and 0.375 ns after global routing.
In signoff-5 the design failed the first and the last of these, and gained
about 0.9 ns between placement and the tree although the tree only costs
slack:

==============  ===========  ===========
stage           core_clk     margin
==============  ===========  ===========
placement       -0.068 ns    1.25 ns
clock tree      +0.848 ns    0.75 ns
global route    +0.228 ns    0.375 ns
==============  ===========  ===========

The runs below took the synthesized netlist of signoff-5 (38,653 cells)
through the flow in a private copy with 4 threads. margins-1 is the flow of
465968e unchanged and repeats the three figures of signoff-5 exactly.

Cause of the gain at the tree
=============================

The same endpoints (``u_engine/u_func/x_q[19]``, a lane multiplier's
product register and ``u_cfg_regs/g_bank[0].count[4]``) were timed on the
placed database and on the tree stage's database of signoff-5, with the
functional constraints and the placement wire estimate. The tree's database was timed twice: with ideal
clocks (the constraints read without the tree flag, so the port budgets
have no reference pin either) and as ``make cts-timing`` times it.

=======================================  ==========  ============  ============
endpoint                                 placement   tree, ideal   tree
=======================================  ==========  ============  ============
``u_func/x_q[19]``                       -0.068 ns   +1.101 ns     +1.034 ns
``lane[1].u_lane/u_mul/product[40]``     -0.014 ns   +1.211 ns     +0.898 ns
``probe_last`` to ``count[4]``           +0.140 ns   +1.828 ns     +1.423 ns
worst of the mode                        -0.068 ns   +0.919 ns     +0.848 ns
=======================================  ==========  ============  ============

The whole gain is in the netlist. With ideal clocks on both, the data
arrival at ``x_q[19]`` falls from 11.695 ns to 10.526 ns. The worst path to
it starts at ``cordic_step[8]`` instead of ``cordic_step[6]``, and only the
last three of the 40 cells of the placed path are on it. Those time alike at
both stages, so the wire estimate, slews and derates did not change::

    placement
         1    0.006    0.379    0.405   11.161 ^ u_engine/u_func/remap15087/Y (sky130_fd_sc_hd__o21ai_0)
         1    0.003    0.188    0.363   11.524 ^ u_engine/u_func/remap16772/X (sky130_fd_sc_hd__xor2_1)
         1    0.002    0.130    0.170   11.695 v u_engine/u_func/_6791_/Y (sky130_fd_sc_hd__a22oi_1)
                                        -0.068   slack (VIOLATED)
    tree, ideal clocks
         1    0.006    0.389    0.405    9.996 ^ u_engine/u_func/remap15087/Y (sky130_fd_sc_hd__o21ai_0)
         1    0.003    0.185    0.363   10.359 ^ u_engine/u_func/remap16772/X (sky130_fd_sc_hd__xor2_1)
         1    0.002    0.142    0.166   10.526 v u_engine/u_func/_6791_/Y (sky130_fd_sc_hd__a22oi_1)
                                         1.101   slack (MET)

The cells ahead of these were rebuilt by the tree stage's repair
(``flow/cts_repair.tcl``): 29 of the 39 gates of the placed path no longer
exist in the tree stage's netlist. That repair rebuilt 3,644 cones of
logic, against 379 and 179 in the two repairs after placement. Propagated
clocks then take 0.07 to 0.40 ns back. At ``x_q[19]`` the launch clock arrives at 3.927 ns and the
capture clock at 3.556 ns, of which reconvergence returns 0.334 ns. The port
budgets behave as intended: with the tree, ``probe_last`` arrives 5.0 ns
after its reference register's clock (3.731 ns), and the capture register,
at 3.283 ns, is 0.45 ns early.

The placed design is therefore measured before a repair that the tree stage
does and the placement stage stops short of. Both repairs after placement
time the flow's constraints, in which ``scan_en`` is free and timed as a
core input 5.0 ns after the core edge. It reaches the scan enables of the
AHB-Lite slave's registers, which capture on fabric_clk 2.5 ns after a core
edge (37.5 ns against 40 ns), so these ends miss by the input delay alone::

    u_ahb_slave/addr_q[11]$_DFFE_PN0P_/SCE (sky130_fd_sc_hd__sdfrtp_2)   38.74   45.30   -6.56 (VIOLATED)

No repair can meet these ends. The placement repair works from the worst
end, and after three rounds it took its further rounds back as not worth
their area. It left 362 ends
under zero slack, and the second repair to the 1.25 ns margin left 370
under the margin, among them the function unit and the lane multipliers.
The tree stage's repair meets the same ends at -9.75 ns but carried on to
the near misses, which took the function unit and the multipliers past
0.75 ns. The sign-off modes never time these ends, since ``scan_en`` is
constant in each of them.

Repair to the margin at placement
=================================

The repair after placement must work on the ends that it can reach while
the scan enable ends stay out of reach. The layout tool's repair has an
option for that, which ``flow/place_repair.tcl`` reads from the Tcl file
named by ``PLACE_REPAIR_OPTIONS`` (kept in ``tools/``). With it the
placement reached +1.486 ns and the tree +0.816 ns (margins-2), with no
change to the check, its margins or the constraints. Set for every repair
of the flow instead (margins-4) it gave +1.031 ns after placement and
-4.890 ns after global routing, and in the global-route stage alone it
changed nothing (margins-5 repeats margins-3), so it is set for the
placement repair only. On the sources of margins-7, aiming that repair
0.25 ns past the margin stopped it early (-0.256 ns after placement), so it
aims at the margin itself.

Repeaters in the macro fences
=============================

With the placement margin met, global routing fell to -2.596 ns
(margins-2). The worst paths ran from the read registers of ``u_mat2`` to
the projection MACs and the memory host, and into the enables of
``u_mat2``'s write data registers. Along the read path of
``u_mat2/rdata0_q[18]`` the repeaters run from the register at (481, 941) um
east to (1499, 919), back west and north to (717, 1121) in the fence of
``u_mat2``, and east again to the MAC at (1802, 620)::

         1    0.552    0.574    0.433   11.776 ^ load_slew58997/X (sky130_fd_sc_hd__buf_12)
         1    0.019    0.190    2.093   13.868 ^ load_slew136712/X (sky130_fd_sc_hd__buf_2)
                                        -1.298   slack (VIOLATED)

``load_slew46546`` and ``load_slew58997`` belong to the fence of
``u_mat2`` although neither the macro nor any fence member connects to
them. ``load_slew46546`` was already in that fence after placement, driven
from (1496, 919) and driving two cells at (1802, 620), and
``load_slew58997``, added at the tree, sits beside it. The fence rule does
not name such cells, and how they came into the fences was not traced. The
placed design of margins-2 held 16 of them, 10 in the fence of ``u_mat2``,
most of them large inverters.

Before and after the repair to the margin, repeaters in a fence that the
fence rule does not name and that connect to neither the macro nor a member
now leave the fence and are placed at the middle of the cells that they
connect (``release_strays`` in ``flow/place_repair.tcl``). In margins-3 the
two passes released 36 and 16 repeaters, no ``u_mat2`` path is left among
the 50 worst after global routing, and the floorplan check (19 items pass,
``unit_placement`` open as listed, nine doctored cases caught) and
``check-place`` pass.

Results
=======

Worst func setup slack of core_clk at ss. Runs 1 to 5 started from the
sources of 465968e, run 7 from those of 9574c4a and runs 8, 10 and 11 from
those of f79b012, whose floorplan and tree hook differ. "Option" is the
placement repair's option for the ends within reach, and "release" is
``release_strays``.

==========  ===========  ===========  ============  ========  ==========================
run         placement    clock tree   global route  overflow  flow
==========  ===========  ===========  ============  ========  ==========================
margins-1   -0.068 ns    +0.848 ns    +0.228 ns     95        465968e as it stands
margins-2   +1.486 ns    +0.816 ns    -2.596 ns     625       option
margins-3   +1.401 ns    +0.987 ns    -0.524 ns     182       option and release
margins-4   +1.031 ns    +1.056 ns    -4.890 ns     1389      option on every repair
margins-5   +1.401 ns    +0.987 ns    -0.524 ns     182       option at global route too
margins-7   +1.087 ns    +1.002 ns    -0.192 ns     900       option and release
margins-10  -0.379 ns    +0.472 ns    -1.882 ns     334       f79b012 as it stands
margins-8   -0.174 ns    +0.911 ns    -3.426 ns     1114      release
margins-11  +1.087 ns    +0.819 ns    +0.045 ns     648       option and release
==========  ===========  ===========  ============  ========  ==========================

Overflow is what the global router's last incremental pass left, in
tracks. fabric_clk passed every stage in every run (at least +2.57 ns).
margins-6 was stopped unfinished, and margins-9 redid placement alone,
since the stage stamps follow the sources and not the environment.

Open
====

The placement margin is met on the sources of 465968e only. On later
sources, whose floorplan no longer has rows under the hard blockages, the
same repair stops at +1.087 ns, in the lane multipliers (margins-7 and
margins-11). On the sources of f79b012 the option and the release take
placement from -0.379 to +1.087 ns, the tree from +0.472 to +0.819 ns and
global route from -1.882 to +0.045 ns, which still misses 0.375 ns.

After global routing no run keeps the margin, and the worst paths move
between runs with the congestion. In margins-3 the one path under 0 runs
into the enable of ``u_noise_ram/din0_q[20]``, behind a ``buf_1`` that the
global-route stage's repair placed at (910, 495), 450 um from its only
load, with 5.6 ns of slew. On the sources of f79b012 the enables of the
noise, state and ``u_mat2`` write registers from ``u_engine/slot`` are the
worst paths without the option (margins-8 and margins-10). In margins-11
the function unit is worst (+0.045 ns) and the state memory's address
enable follows (+0.199 ns).

In margins-3 the function unit is at +0.259 ns, having lost 0.94 ns since
the tree. The loss is in the clock, not the data: with global routes the
launch clock of ``u_engine/u_func/cordic_step[6]`` arrives 0.98 ns later
than with the placement estimate, because the trunk nets above it carry far
more wire.

==========================  ====================  ===================
net driver                  after the tree        after global route
==========================  ====================  ===================
``clkbuf_5_5_0_core_clk``   0.097 pF              0.256 pF
``clkbuf_6_15_0_core_clk``  0.173 pF              0.282 pF
``clkbuf_7_9__f_core_clk``  0.234 pF              0.362 pF
==========================  ====================  ===================

margins-11 alone was taken on to the finished layout. The router ended
with no violations, the flow's extracted timing gives +0.266 ns func setup
at ss and +0.105 ns hold at ff, and the RC correlation check passes (1,000
endpoints, 100.0% within 8%, mean error -0.24%, worst +5.01%). Sign-off was
not run on any of these layouts. All runs used 4 threads, and the flow's
results move by about 0.3 ns with the thread count.
