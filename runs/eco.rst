Taps, fence rule and ECO on the routed database
===============================================

These runs followed the second whole sign-off (signoff-2), whose layout
failed the tap check, LVS (VPWR in 17 pieces) and, at ss, 508 slew and 18
load limits, and whose flow (full-route-5) had lost 2 ns of setup into the
noise memory's input register enables. Each run took the synthesized
netlist of 4db9f1c (38,653 cells; the RTL is unchanged since the freeze)
through the flow of the commit named, from a clean export, with 8 threads.

Untied wells
------------

The smallest VPWR piece of signoff-2 was the n-well pin of ``rebuffer1317``
at (1484.65, 1015.92). The routed database of full-route-3 shows why: that
cell and one filler stand alone in a row stretch from 1481.66 to 1487.04 um,
between the noise memory's halo and the hard blockage of the gap east of
it. The checkerboard of taps places its taps at fixed steps, and the taps
that fell under the blockages were removed, so such narrow stretches of the
fence strips held no tap at all. The seven tie cells of the tap check lie
in the same kind of stretch, higher up the same gap. No rows above y = 1,170
um in the gaps between the top macros held a tap.

Since b181f3a every row stretch between hard blockages and macros gets taps
until no site in it lies over 14 um from one (1,280 taps added; 369
stretches narrower than a tap are left empty). On the layout of eco-2 below
the tap check passed (``signoff run --only placement,clocks`` on that
layout). The early tap check on the placed design of fd2555e passes
its cell item; 10.4% of the rows still lie over 15 um from a tap, all of
them rows under the blockages, which hold no cells.

Fence rule and the noise memory's enables
-----------------------------------------

In full-route-5 the worst path (-1.991 ns) ran from ``u_mem_host`` into the
enables of the noise memory's input registers. Its last driver was
``u_mem_host/rebuffer10621``, a ``clkbuf_8`` that repair had used as a data
buffer. The rule that draws clock buffers into a fence matched it by its
cell name and took it into the noise memory's fence, so the inverter ahead
of it stood south of the state memory and its wire ran 460 um across that
macro unbuffered. 294 such data buffers were in fences. Since b181f3a the
rule takes only buffers on clock nets.

Configuration registers' region
-------------------------------

The first run with both fixes (full-grt-5, b181f3a) failed in global
routing: 19,205 tracks of overflow, and 646 nets across the state memory's
south edge against 572 tracks. The same sources without the inclusive
region of the configuration registers (0e3000f) routed globally with 3,530,
so the region was dropped (2c8450c). Its purpose, the floorplan check's
``unit_placement`` item, fails again.

The routed design
-----------------

full-route-6 (the flow of b181f3a without the region, as committed in
2c8450c) routed in 2 minutes. Extracted, before
any ECO:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - figure (func)
     - full-route-6, route stage
   * - worst setup slack, ss
     - +0.860 ns
   * - worst hold slack, ff
     - +0.135 ns
   * - slew and load misses, ss / ff
     - 166 / 3
   * - register and gate clock pins over 150 ps, tt
     - 14 (worst 204 ps)
   * - SRAM clock pins, tt
     - 50 to 66 ps

The clock pins over 150 ps were on leaves that had been legalized in
another strip of the same fence, across the macro: the leaf of
``u_state_ram/din0_q[7]`` stood at (926.9, 492.3) for a sink at (942.5,
935.7), and that of ``u_mat2/rdata0_q[30]`` 600 um from its only sink.

ECO trials
----------

Three ECOs ran on the route stage's database with both corners' SPEF
(written by OpenRCX, one corner a session) and were judged after the
finish stage had extracted the design again:

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - run
     - ECO
     - setup ss / hold ff
     - slew and load misses ss / ff
   * - eco-1
     - repair_design with 20% margins, then repair_timing
     - -2.130 / +0.135 ns
     - 222 / 8
   * - eco-2
     - clock leaves moved, drivers resized in place, hold repaired
     - +0.553 / +0.099 ns
     - 27 / 4
   * - eco-3
     - as eco-2, and every driver without a larger size given a ``buf_16``
     - +0.562 / +0.104 ns
     - 61 / 3

In eco-1, repair_design strung a dozen small buffers onto the 1.9 mm
enable of the ``u_mat2`` input registers (12 stages of about 0.37 ns), and
repair_timing then took its own changes back, since timed in full they
ended worse than they began. Resizing keeps the extracted wires valid,
which buffering does not. In eco-3 the buffers half way along strong
drivers' nets were moved off the line by legalization and the enables of
the ``u_mat2`` input registers gained misses; the buffers behind the hold
delay cells (``u_state_ram/hold29941`` and ``hold29936``, 1.9 ns of slew)
mended their nets. The ECO stage (fd2555e) therefore resizes, and splits
only the nets of delay cells. In eco-2 five clock gate pins of the probe
FIFO stayed at 205 ps, since their leaf also drives tree buffers, which the
trial's rule left alone; fd2555e moves any leaf that reaches a register,
gate or macro.

The trials took 7 to 15 minutes each, most of it in the detailed route of
the changed nets.

Rebuild of a clean checkout
---------------------------

In the clean clone of fd2555e, ``make signoff`` ran every stage, then was
stopped at its start of sign-off to take in the pending rows of bc29423.
Called again, it redid every stage, although no input had changed: the
floorplan's input list globbed the technology set-up's files when make read
the makefile, before they existed in a clean checkout, so the second call
hashed more files than the first. The shell now globs them when the stage
runs.

ECO after the tree repair
-------------------------

In trees-12 (the flow of 5c5f178 on the present placement) the tree hook
changed no clock buffer and left the scan enable tree as built, so the ECO
took what the routed, extracted layout still showed. Its repair pass now
resizes the drivers of pins over 0.64 ns at ss, because sign-off's
extraction reads up to 18% more slew than the flow's on long nets: in
trees-9, 20 scan enable pins of the ``u_mat2`` registers failed sign-off at
0.750 to 0.757 ns that the ECO had read under the limit.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - change (trees-12)
     - cells
     - why the ECO
   * - clock leaves moved to the middle of their sinks
     - 10, worst sink slew 202 to 516 ps at ss
     - legalized away from their registers in a fence strip; the tree hook
       leaves nets at the fences as built, since more cells there
       overflowed the channels (trees-6, trees-7)
   * - scan enable leaves moved to the middle of their enables
     - 16, 600 to 1027 ps
     - the tree hook leaves the scan enable tree as built (trees-8,
       trees-9)
   * - clock trunks ``clkbuf_7_4__f``, ``clkbuf_7_31__f``,
       ``clkbuf_7_32__f`` from ``clkbuf_8`` to ``clkbuf_16``
     - 3, 0.69 to 0.81 ns
     - under the trunk aim on the placement estimate, over 0.64 ns only
       once routed
   * - scan enable leaves from ``buf_8`` to ``buf_16``
     - 6
     - as above
   * - repair buffers and inverters on long data nets, to the largest size
     - 10
     - added by the global-route repair, over the limit only once routed
   * - drivers over 0.64 ns without a larger size
     - 13
     - left: ``scan_en_mid_0`` (a ``buf_16`` driving 12 trunks), noise
       memory scan enable leaves already at ``buf_16``, the data nets into
       the ``u_mat2`` input registers, repair buffers at their largest size
       and one antenna diode net
   * - nets split, hold repair
     - none
     - no delay cell or SRAM output over its limit; hold +0.105 ns at ff

ECO of the closing run (signoff-7)
----------------------------------

The ECO of f961166 on the routed database of the closing run, read from its
two passes' logs (``build/flow/eco/clock.log`` and ``repair.log``). The
construction of the trees and of the scan enable levels in the placement
and tree hooks is unchanged since signoff-6; what follows is what was left
to the ECO, and why. The runs on the way are in runs/closure.rst.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - change
     - count
     - why the ECO
   * - clock leaves moved to free stretches next to their sinks
     - 14
     - legalized away from their registers in fence strips at the tree
       stage; over 0.2 ns at ss only once routed
   * - scan enable leaves of fence registers: a leaf of their own in each
       fence, or the leaf taken into its fence
     - 26 new leaves, 35 leaves taken in
     - the stitching after global placement clusters registers across
       fences, and a leaf that belongs to no fence is legalized outside
       them; the fences exist only as placed
   * - scan enable leaves moved to free stretches next to their enables
     - 19
     - as in signoff-6
   * - scan enable buffers copied on their input net
     - 2 (``scan_en_mid_0`` in 4 parts, ``scan_en_trunk_21`` in 3)
     - over 0.6 ns at ss only once routed; building the levels in the tree
       hook cost 0.95 to 1.8 ns of setup (trees-9, trees-13)
   * - port registers' leaves to the largest clock buffer
     - 2 (``clkbuf_leaf_685``, ``clkbuf_leaf_599``)
     - their registers were clocked 0.4 to 0.46 ns after the port
       registers' mean once routed
   * - drivers of slew or load misses resized
     - 46 in two rounds; 17 left without a larger size
     - over the limit only once routed and extracted
   * - long nets given chains of repeaters
     - 16 nets
     - loads 580 to 1,600 um from a driver at its largest size, among them
       the ``scan_mode`` input, whose port the flow's port buffering leaves
       alone under case analysis
   * - SRAM read net split by a buffer
     - 1 (``u_noise_ram`` ``dout0[8]``)
     - over the load limit once routed; the buffer stands 130 um from the
       pin, at the nearest free site of the fence, and the pin stays over
       (30.85 fF)
   * - cells moved over 20 um by legalization
     - 25, up to 124 um
     - resized repair buffers that no longer fit in place; every new cell
       stayed where it was put
   * - filler cells taken off the one-site rows
     - 3
     - they stand where no strap reaches

ECO of the closing run (signoff-8)
----------------------------------

The ECO of a4735b6 on the routed database of signoff-8, whose layout is
that of closure-13 (runs/closure.rst), read from its two passes' logs. The
RTL change of the frame counts (ca211d4) and the setup repair's trade
after placement (eaf6cf0) changed the placement and the tree, so the
counts differ from signoff-7's; the construction of the trees and of the
scan enable levels in the hooks is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - change
     - count
     - why the ECO
   * - clock leaves moved to free stretches next to their sinks
     - 12
     - legalized away from their registers in fence strips at the tree
       stage; 203 to 450 ps at ss only once routed
   * - scan enable leaves of fence registers: a leaf of their own in each
       fence, or the leaf taken into its fence
     - 25 new leaves, 37 leaves taken in
     - as in signoff-7: the fences exist only as placed
   * - scan enable leaves moved to free stretches next to their enables
     - 21
     - 601 to 658 ps at ss at their enables once routed
   * - scan enable buffers copied on their input net
     - 2 (``scan_en_mid_0`` in 3 parts; ``scan_en_trunk_19`` in 3, both
       copies beside it)
     - over 0.6 ns at ss only once routed; the middles of the two parts
       of ``scan_en_trunk_19`` had no free stretch within 150 um
   * - port registers re-hung or their leaves strengthened
     - none
     - no port register was clocked over 0.25 ns after its clock's mean
   * - drivers of slew or load misses resized
     - 6 in the first round; 4, then 5, left without a larger size
     - over the limit only once routed and extracted
   * - long nets given chains of repeaters
     - 3 nets (``scan_mode`` with 4 repeaters, two data nets with 2
       each); one net left, its loads at 0.455 ns of setup slack
     - loads 880 to 1,325 um from a driver at its largest size; no
       segment of a chain was over 562 um, so none was split
   * - SRAM read nets split by a buffer
     - none
     - no read pin over its load limit
   * - cells moved over 20 um by legalization
     - 2 (44.0 and 45.5 um)
     - resized repair buffers that no longer fit in place
   * - filler cells taken off the one-site rows
     - 3
     - they stand where no strap reaches
