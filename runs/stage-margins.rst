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
placed database and on the tree stage's database of signoff-5 with the functional constraints and the
placement wire estimate. The tree's database was timed twice: with ideal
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
it starts at ``cordic_step[8]`` instead of ``cordic_step[6]``, and of its 40
cells only the last three are the same cells. Those time alike at both
stages, so the wire estimate, slews and derates did not change::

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
exist in the tree stage's netlist. That repair rebuilt 3,644 cones of logic,
against 379 and 179 in the two repairs after placement. Propagated clocks then take 0.07 to
0.40 ns back. At ``x_q[19]`` the launch clock arrives at 3.927 ns and the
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
end and weighs each round by what it gains there, so after three rounds it
found further rounds not worth their area and stopped. It left 362 ends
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
option for that, which the flow sets from ``PLACE_REPAIR_OPTIONS`` (a Tcl
file kept with the tools, see ``tools/README.rst``). With it the placement
reached +1.486 ns and the tree +0.816 ns (margins-2), with no change to the
check, its margins or the constraints.

Global route then fell to -2.596 ns. The worst paths ran from the read
registers of ``u_mat2`` to the projection MACs and the memory host, and into
the enables of ``u_mat2``'s write data registers. Along the read path of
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

After both repairs at placement, repeaters in a fence that the fence rule
does not name and that connect to neither the macro nor a member now leave
the fence and are placed at the middle of the cells that they connect
(``release_strays`` in ``flow/place_repair.tcl``). The first pass released
36 repeaters and the second 16. In margins-3 no ``u_mat2`` path is left
among the 50 worst after global routing, and the floorplan check and
``check-place`` pass.

Results
=======

==========  ===========  ===========  ============  ===========================
run         placement    clock tree   global route  change
==========  ===========  ===========  ============  ===========================
margins-1   -0.068 ns    +0.848 ns    +0.228 ns     flow of 465968e
margins-2   +1.486 ns    +0.816 ns    -2.596 ns     repair on the ends in reach
margins-3   +1.401 ns    +0.987 ns    -0.524 ns     and repeaters out of fences
==========  ===========  ===========  ============  ===========================

fabric_clk passed every stage in every run (at least +2.57 ns).

Open
====

margins-3 still fails after global routing. Its one path under 0 runs into
the enable of ``u_noise_ram/din0_q[20]``, behind a ``buf_1`` that the
global-route stage's repair placed at (910, 495), 450 um from its only
load, with 5.6 ns of slew. Behind it the function unit is at +0.259 ns,
under the 0.375 ns margin.

The RC correlation check and the later stages were not run on margins-3.
