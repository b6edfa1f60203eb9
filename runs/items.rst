Floorplan items and data nets over the electrical limits
========================================================

These runs took the synthesized netlist of signoff-5 through the layout
flow in private copies, with 2 threads, to close the early sign-off's
``tapped_rows``, the floorplan check's ``unit_placement`` and the data nets
that missed the slew and load limits in signoff-5. items-0 ran the flow of
465968e as it stood. items-ctl-1 ran the flow of f79b012, which already
held the row cut below, without any other change, and is the reference for
items-7 and items-8. Figures at placement, the tree and global routing are
func at ss on the stage's own wire estimate (``report_timing.tcl``), with
the SRAM pins' own slew limit left out of the miss counts.

Rows under the hard blockages
-----------------------------

The taps covered every row stretch that can hold a cell, but the rows ran
on under the hard blockages of the channel mouths, the gaps between the top
macros and the blocked control strips. Those parts hold no cell and no tap,
so the early check counted their rows as far from a tap::

    fail tapped_rows: 10.443 % (at most 2), of the rows lie over 15 um from a tap, as a row at (10.12, 10.88)

Since 8c35c85 every row that a hard blockage crosses is cut, after the
taps are placed, into the stretches between the blockages on whole sites,
and the taps under the blockages are removed as before. The rows set the
core area that the power grid and the floorplan check read, so a row that
alone still reaches an edge of the core is kept whole: the bottom row
(west, south and east edges) and one blocked row in the gap east of bank A
(north edge). A first version cut the rows before the taps were placed and
lost the core's edges (core inset 19.32, 10.88, 19.64 and 25.96 um against
10, items-2).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - before
     - items-4
   * - rows (cut at macros, then at blockages)
     - 979 (items-0)
     - 1,083
   * - early ``tapped_rows``
     - 10.443% (items-0)
     - 0.378%
   * - early ``taps``
     - 0 cells over 15 um (items-0)
     - 0 cells over 15 um
   * - placement, constraints and supplies (``make check-place``)
     - pass (signoff-5)
     - clean
   * - floorplan check
     - 19 of 20, ``unit_placement`` open (signoff-5)
     - 20 of 20
   * - doctored cases of the floorplan check
     -
     - 9 of 9 caught

The floorplan check of items-4 and later ran with the ``unit_placement``
row taken out of ``signoff/pending``, and the early check with its
``tapped_rows`` row taken out, as both items pass.
The remaining 0.38% are the two rows kept whole and their blocked ends.
With the rails gone from the blocked areas, met1 gained capacity where the
control strips and mouths are busiest: the global router's resource rose
from 953,394 to 970,146 tracks.

Configuration registers
-----------------------

The placer pulls ``u_cfg_regs`` north of the die's middle (centroid
(1825, 755) um), because the registers feed the datapath in the centre. A
region over the AHB pins up to 500 um had held them by the pin row and
made global routing fail (full-grt-5). This placer keeps every other cell
out of an inclusive region as well as the members in it: on items-2, with
a region of 545 um by 672 um, only taps and the 562 members stood inside
it, and legalization after the tree's repairs failed (DPL-0036, 478 sites
short). A region of two boxes failed legalization at placement already
(items-1).

The region is now 200 um by 100 um over the middle of the AHB pins, its
top 40 um south of the die's middle, and it only steers global placement:
it is made with the floorplan and taken out again right after global
placement, so no later legalization sees it. The registers stay where it
put them.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - items-ctl-1
     - items-7
     - items-8
   * - ``u_cfg_regs`` centroid (um)
     - (1814, 736)
     - (1695, 616)
     - (1696, 617)
   * - ``unit_placement``
     - fails
     - passes
     - passes
   * - ``macro_input_buffers``
     - passes
     - fails (13.18 um)
     - passes
   * - global route overflow, first route
     - 2,790
     - 1,774
     - 918
   * - after the stage's repairs
     - 1,114
     - 540
     - 505
   * - setup after placement, tree, global route (ns)
     - -0.174, +0.911, -3.426
     - -0.380, +0.770, -0.432
     - -0.688, -0.820, +0.780
   * - slew misses after global routing
     - 39
     - 43
     - 111

The place and tree figures swing by about 1 ns from run to run in the
engine's CORDIC step and lane multipliers, which no change here touches.
Without the change to the fences' pin sites below, the region left two
state memory address buffers 13.18 um from their pins (items-7), so both
changes go in together.

Read nets and locked capture registers
--------------------------------------

In signoff-5 the read pin ``u_noise_ram/u_macro/dout0[9]`` carried 29.65 fF
at ss against 27.56 fF. Its capture register ``rdata0_q[9]`` was in the
fence and 12 um from the pin after placement, 44 um after the tree and
139 um after global routing: each stage's repair buffers filled the 14.4 um
deep strip under the noise memory, and legalization pushed the register,
which was placed but free, along the strip. The fences' pin placement now
puts the capture registers on the free sites next to their read pins right
after the address drivers and locks them there, as it did for the address
drivers alone.

A second fault showed in the same step. Repair copies the lock of the cell
that it buffers to the new repeater, so repeaters in front of the address
buffers stood locked on the sites next to the pins and pushed two address
buffers of the state memory 13.18 um away (at most 11 um). Locked repeaters
are now released before the pins' sites are handed out.

On items-8 every read net is under 100 um after global routing (the
longest is 76 um, a read net that repair buffered after the pin), against
151 um on the global routes of signoff-5. Sign-off's electrical check on
the detailed routes, before the ECO, gives:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - func, before the ECO
     - signoff-5 (route stage)
     - items-8 (route stage)
   * - load misses, ss / tt / ff
     - 5 / 1 / 1
     - 0 / 0 / 0
   * - worst read pin, ss
     - 37.42 fF (``u_noise_ram`` ``dout0[7]``)
     - 16.25 fF (``u_noise_ram`` ``dout0[10]``)
   * - slew misses, ss / tt / ff
     - 226 / 63 / 17
     - 108 / 4 / 0
   * - worst slew, ss
     - 1.946 ns (a hold buffer of ``u_state_ram``)
     - 1.378 ns (``u_mat2/din0_q[3]`` D)

Of the 108 misses at ss, 59 are scan enable pins of the SRAM wrappers'
registers, 31 are repair buffers, 9 are write data and enable pins of the
``u_mat2`` input registers and one is a noise memory input register.

After the ECO (``make final``), the electrical check of items-8 gives 13
slew misses at ss and none at tt or ff, and no load miss (worst read pin
16.2 fF at ss), against 71 and 1 at ss and 7 and 1 at tt in signoff-5. That
layout also holds the tree hook of f79b012 and the placement repair of
9574c4a, and items-ctl-1 was not taken to the ECO, so the share of each
change in these figures is not known. The flow's ECO log gives setup
+0.731 ns and hold +0.133 ns extracted before the ECO. The sign-off's
timing and clock checks were not run on this layout. The misses left at
ss, all under 1 ns::

    rebuffer1144/A                   0.993 ns
    load_slew26212/A                 0.871 ns
    u_state_ram/rebuffer12587/A      0.851 ns
    rebuffer13246/A                  0.849 ns
    u_mat2/max_cap40441/A            0.833 ns
    u_mat2/load_slew40352/X          0.830 ns
    rebuffer1129/A                   0.806 ns
    scan_mode                        0.802 ns
    u_mat2/load_slew40655/A          0.788 ns
    u_mat2/din0_q[28]$_DFFE_PP_/D    0.782 ns
    u_mat2/load_slew40648/X          0.781 ns
    u_noise_ram/eco_split42865/A     0.779 ns
    u_noise_ram/hold25086/X          0.779 ns

Long nets into and out of the channels
--------------------------------------

The 8 slew misses on the ``u_mat2`` input registers, and most of the repair
buffers that missed in signoff-5, are the wires between the fences of the
bank A channels and the logic south of the state memory. After global
routing the write data net of ``din0_q[15]`` ran from a ``clkbuf_16`` at
(757, 484) um over the top of ``u_mat2`` and down the die's west margin,
2,400 um in all, about half of it on met1. The channel between ``u_mat1`` and
``u_mat2`` had 163 nets across its east end against about 100 tracks, 46 of
them clock nets, and no site outside a fence lies in the channel or the
blocked control strip, so repair could only put its buffers at the edge of
the logic.

Three means were tried and none is kept:

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - run
     - change
     - result
   * - items-4
     - repeaters that also serve cells outside a fence stay out of it
     - the repeaters gathered at the edge of the logic south-west of the
       state memory, and the detailed route still had 523 violations there
       after 11 iterations (with the tree hook of d6b7c94), so it was
       stopped
   * - items-5
     - a ``buf_8`` at the end of the strip, inside the fence, on each fence
       register net with its far cells over 300 um away (106 nets)
     - global routing failed: 644 nets across the edge from (800, 462) to
       (959, 511) um against 573 tracks
   * - items-6
     - repeaters and delay cells of a fence moved into the strip of the
       cells that they serve, at placement and before global routing
     - 260 slew misses after global routing against 111 without the move
       (items-8)

The tree hook of f79b012 and the placement repair of 9574c4a, which came in
meanwhile, move the clock leaves and the stray repeaters out of the wrong
strips. items-ctl-1 still has 16 write data misses of the bank A input
registers after global routing, and items-8 has 10 after detailed routing
and one (``u_mat2/din0_q[28]`` D, 0.782 ns) after the ECO, with four repair
buffers of ``u_mat2`` nets. No change of this work cures these nets at
their cause, and they stay open. That needs room for repeaters between the
logic and the channels, or fewer nets along the channel, which are
floorplan and tree matters.

Antenna diodes
--------------

The 9 diodes on one net in signoff-5 (``ANTENNA_108`` to ``ANTENNA_116``)
all sit on the write data net of ``u_noise_ram/din0_q[7]``, 660 um long
after global routing around the state memory, and were put in by the
antenna repair of the route stage. They stay open with the long nets
above. items-6 showed a second hazard of those diodes. The route stage
placed three of them in the one-site gaps that the tie cells of the noise
memory keep (887 to 891 um, 954.72 um), and the ECO's placement check
stopped on them (DPL-0011, padding). The routed design of items-8 has no
such diode and its ECO ran, so it is not known how often this happens.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - run
     - what it showed
   * - items-0
     - the flow of 465968e: ``tapped_rows`` 10.443%, first global route
       overflow 3,291 tracks, setup +0.327 ns and 210 slew misses after
       global routing
   * - items-1
     - region of two boxes: legalization at placement failed (DPL-0036)
   * - items-2
     - rows cut before the taps: core inset 19.32 um, and the large
       region's legalization failed after the tree
   * - items-3, items-4
     - rows cut after the taps, region for global placement only:
       ``tapped_rows`` 0.378%, floorplan check 20 of 20
   * - items-5, items-6
     - see the table of the long nets
   * - items-ctl-1
     - f79b012 with no other change, to global routing
   * - items-7
     - items-ctl-1 and the region
   * - items-8
     - items-7 and the capture register locks, as committed in 47ee526
