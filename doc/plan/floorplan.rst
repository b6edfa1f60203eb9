=========
Floorplan
=========

The die is 2810 um by 1405 um, exactly 2:1, with the core rows inset by
10 um. Bank A of the matrix memories is stacked on the west edge and bank B on
the east edge. The noise memory and the state memory form a centre column
100 um east of bank A, and the frame ring sits at the north edge 100 um west
of bank B. Logic fills the centre below the column and the ring, and the pins
use the central 1,340 um of the south edge. The scripts find every macro and
port by name or by connection, so no coordinate is typed for an instance.

.. list-table::
   :header-rows: 1
   :widths: 24 12 22 22 20

   * - macro
     - orientation
     - lower left (um)
     - top edge (um)
     - pins facing
   * - ``u_mat0``, ``u_mat1``, ``u_mat2``
     - FN
     - 10.12, 53.81 / 509.21 / 964.61
     - 470.35 / 925.75 / 1381.15
     - east (control), south (data)
   * - ``u_mat3``, ``u_mat4``, ``u_mat5``
     - N
     - 2116.46, same rows
     - as bank A
     - west (control), south (data)
   * - ``u_noise_ram``
     - N
     - 793.50, 964.61
     - 1381.15
     - west (control), south (data)
   * - ``u_state_ram``
     - FS
     - 793.50, 509.21
     - 925.75
     - south (port 1 to the engine), north (port 0), west, east
   * - ``u_ring_ram``
     - N
     - 1536.40, 983.65
     - 1381.15
     - west (control), south (data)

Only N, FN, S and FS are used, so that each macro's upright met4 supply ring
crosses the horizontal met5 straps.

Outline
=======

The macro arrangement sets the outline. Across the die, two stacks and the
centre column of 683.1 um each, the ring of 479.78 um, two control strips of
100 um and a 60 um gap between the column and the ring need 2790 um of core,
so the die is 2810 um wide. Down each stack, three macros of 416.54 um, two
channels of 38.86 um, a bottom channel of at least 38 um and a halo and two
rows for the top macros' port 1 tie cells need 1376 um, which the 1381.76 um
of rows of a 2:1 die hold. The rows start at 10.12 um and 10.88 um, the first site and row
boundaries inside the 10 um inset.

The starting utilization target is 44% of the core area that macros and
their 5 um halos leave. The rows cover 2789.44 um by 1381.76 um (3.854 mm2),
and the macros with their halos, clipped to the core, take 2.552 mm2, so
1.302 mm2 is left. At 44% that holds 0.573 mm2 of cells. The start
utilization counts the synthesized cells with each scan cell at the area of
the register that it replaced.

With the iterative function unit the full design synthesizes to 38,653
cells, 0.429 mm2 without scan, and starts at 33.0% of the free area. A 2:1
die sized for 44% would have a core of about 3.53 mm2 (2656 um by 1328 um).
That core is 48 um too low for the three stacked macros and their channels
(1376 um) and 133 um too narrow for the three macro columns, the ring, the
two control strips and the gap at the ring (2789 um). The macros therefore
set the outline, and 2810 um by 1405 um is the smallest 2:1 die that holds
them in this arrangement. The start utilization stays at 33.0%, below the
target, for that reason. The free area is not wasted: the control strips
and channel mouths are where the macro pins' wires leave, and the logic
rows between them are what keeps global routing within capacity.

The floorplan check derives the same minimum from the macros' sizes, the
control strips, the gap at the ring, the channels and the tie rows, and
fails when the start is over 44%, or when it is under 44% on a die wider
than that minimum. It also holds the placed cells under 70% of the free
area, which leaves room for the clock tree and repair.

Die area goal
-------------

The die area goal is at most 3,610,000 um2, and the present outline of
3,948,050 um2 misses it, so the goal stays open. A 2:1 die of 2686 um by
1343 um (3,607,298 um2) would meet it. Its core has 1321.92 um of rows, of
which three stacked macros take 1249.62 um, and the 72.3 um left cannot
hold two channels of 38.86 um that carry data nets, a bottom channel and the
tie rows. Two arrangements of another kind were therefore tried at that
size, each with one channel serving two data edges:

paired side stacks
  The lower two macros of each stack face their data edges across one
  channel of 38.86 um, and the upper two face their tie edges across
  11.26 um. The data edge of each top macro faces the top rows of the core.

state memory as an island
  The noise memory, the ring and both top macros sit against the core's
  north edge with their data edges facing down, and the state memory stands
  under the noise memory with logic on its other three sides.

``FLOORPLAN_ARRANGEMENT`` names the arrangement (``paired``, ``island`` or
``turned``, placed by ``flow/floorplan_paired.tcl``,
``flow/floorplan_island.tcl`` and ``flow/floorplan_turned.tcl``).
Without it the floorplan is the first arrangement, which remains the
floorplan of the block. Each run took the synthesized netlist of signoff-5
to global route:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - outline-1 (first arrangement, 2810 um by 1405 um)
     - outline-2b (paired side stacks)
     - outline-3b (state memory as an island)
   * - utilization at global placement
     - 50.1%
     - 62.5%
     - 62.9%
   * - func setup slack at ss after placement
     - -0.068 ns
     - +0.049 ns
     - -0.202 ns
   * - tracks over capacity after the router's iterations
     - 3,034
     - 11,800
     - 8,379
   * - tracks over capacity after the stage's repairs
     - 5,997
     - not reached
     - 9,764
   * - global route
     - completes
     - stopped on congestion
     - completes, 38 gcell edges with more wires than tracks
   * - func setup slack at ss after global route
     - +0.228 ns
     - not reached
     - -2.671 ns

Neither arrangement was adopted, because neither routes without overflow.
The paired stacks leave the 64 data nets of each top macro two ways to the
logic, the top rows along the die's edge and a control strip of 63 um that
already holds two control fences. Global routing stopped with 339 nets
across the edge of bank A against 248 tracks (outline-2b). The island
routes globally with 2.8 times the overflow of the first arrangement, worst
at the mouths of the shared channels, and misses setup after global route by
2.671 ns (outline-3b). Two SRAM read nets make that figure, the worst with
its capture register in bank B's control strip rather than beside its read
pin, and the other paths are within -0.027 ns. outline-3b ran before the capture
registers were locked beside their pins (see Channels and fences) and was
not run again, and detailed routing was not tried on it.

Three stacked macros with channels that carry their data nets need
1376 um of rows, and at 1321.92 um each shared channel must take 128 data
nets through one mouth. It cannot be widened, because one more 6.9 um step
of the top edges does not fit. ``doc/outline_2.png`` shows the placed
design of outline-2b and ``doc/outline_3.png`` that of outline-3b after
global route.

Turned macros
-------------

The fourth arrangement (``turned``, placed by ``flow/floorplan_turned.tcl``
from the geometry in ``flow/outline_turned.tcl``) frees height by turning
five 512x32 macros, which their LEF allows. They stand in a band on the
south edge, 683.1 um high, and three unturned 512x32 and the ring hang from
the north edge. A turned macro's data edge is upright, so each faces one of
three gaps of logic rows, two data edges to a gap, and the gaps hold the pin
row in three clusters. The port 0 control pins face the strip between the
bands.

.. list-table::
   :header-rows: 1
   :widths: 20 12 20 48

   * - macro
     - orientation
     - lower left (um)
     - data edge faces
   * - ``u_mat0``
     - FE
     - 20.70, 22.32
     - east, gap 1
   * - ``u_state_ram``
     - E
     - 612.26, 22.32
     - west, gap 1 (port 0), and east, gap 2 (port 1)
   * - ``u_mat1``
     - E
     - 1168.86, 22.32
     - west, gap 2
   * - ``u_mat3``
     - FE
     - 1607.24, 22.32
     - east, gap 3
   * - ``u_mat4``
     - E
     - 2248.48, 22.32
     - west, gap 3
   * - ``u_mat2``, ``u_noise_ram``
     - FN, N
     - 20.70 / 750.72, 902.51
     - south, the strip
   * - ``u_ring_ram``, ``u_mat5``
     - FN, N
     - 1455.90 / 1982.60, 921.55 / 902.51
     - south, the strip

The gaps are 175, 140 and 224.7 um wide. A mouth offers about 2.39 upright
tracks per um on met2 and met4, and each 512x32 macro sends about 80 nets
through it, the state memory about 120, so each mouth holds its data nets
and pins with a third or more of its tracks to spare. The pins keep met4 and
the spine's order: ``est_valid`` to ``core_rst_n`` in gap 1 (69 pins at
2.246 um pitch), ``probe_valid`` to ``fabric_rst_n`` in gap 2 (37 at
3.243 um) and the AHB and scan pins in gap 3 (108 at 1.895 um). The start
utilization is 44.6% of the free area. The strip between the bands has
187.1 um of rows and is the only east-west path, about 550 horizontal
tracks on met1 and met3.

It was not adopted, because it does not route (outline-4, runs/outline-4.rst).
Placement spread the engine, 0.31 mm2 of the 0.48 mm2 of cells, along the
strip and into the gaps, since no free area holds it whole, and 650 to
830 nets crossed each upright cut of the strip against its 550 tracks.
Global routing failed with 69,873 tracks over capacity, nearly all in the
strip and in the gap that holds the host logic, after a placement 0.371 ns
short of its setup margin. Steering the engine west pulled the output unit
away from its pins and failed setup by 19.9 ns after placement. The turned
macros' supply hook-up (met5 straps over the ring sides of their short
edges) was not built.

The four attempts show the limit. A 2:1 die of 3,610,000 um2 leaves
1,321.92 um of rows. Three unturned macros stacked in that height leave
72.3 um for every channel of data nets, while a band of turned macros
leaves a strip of 187 um as the only east-west path and cuts the rest of
the free area into gaps of 140 to 225 um, in which the engine cannot be
placed whole. ``doc/outline_4.png`` shows outline-4c after the tree stage.

Macro placement
===============

Bank A is flipped (FN) so that the address, clock and chip-select pins of
each macro, on its original west edge, face the centre. Bank B keeps N for
the same reason. Both stacks are flush with the core's west and east edges,
because the rows of a narrow gap beside a macro would get no tap cell.

The router reached the pins of a column of these SRAMs only where each top
edge lay 0.8 um to 1.5 um above a multiple of 6.9 um, so every top edge is
placed 1.15 um above one. Stacked macros then need a step of a whole number
of 6.9 um units, and the smallest step that leaves at least 38 um between
them is 66 units (455.4 um), a channel of 38.86 um. The top edges lie two
rows and a halo below the top row, so that each top macro also has rows for
its port 1 tie cells.

The state memory is placed FS, so its port 1 (the engine's reads and the
host's reads) faces the engine below it, and port 0 (write-back only) faces
the channel that it shares with the noise memory.

Channels and fences
===================

A read net of an SRAM may load its output with at most 27.56 fF. A capture
flop's data input takes about 2 fF, and met3 wire 0.216 fF/um, so a read net
may be about 119 um long. With vias and detours this leaves about 100 um,
which is the limit that the floorplan check applies to each read net.

Every macro has one exclusive fence, made of a strip of rows along each edge
that has connected pins. A strip spans the edge's pins with 20 um to spare,
starts at the 5 um halo and is at most 30 um deep, so a cell in it is within
35 um of its pin's edge. Where two pin edges face each other across a
channel, the strips share the channel: half each, or all but two rows where
the other edge holds only tie cells.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - gap
     - width (um)
     - contents
   * - between stacked macros
     - 38.86
     - halo 5, data strip 23.42, tie rows 5.44, halo 5
   * - below the lowest macros
     - 42.93
     - halo 5, data strip 30, free rows
   * - noise and state memories
     - 38.86
     - halo 5, two data strips of 14.43, halo 5
   * - control strips beside the stacks
     - 100
     - halo 5, two control strips of 30, 30 of free rows
   * - centre column and ring
     - 59.80
     - halo 5, ring control strip 30, free rows, tie rows 5.44, halo 5

A fence holds the cells that drive the macro's inputs back to the input
register (with its hold multiplexer, the chip-select OR gate and the tie
cells) and the capture registers with any buffer between them and the
macro. After global placement, after the first repair and after timing repair,
new buffers on these nets join the fence, and every cell that connects
straight to a macro pin is put on the nearest free site beside that pin
before legalization. The first placement of the host path gave a longest
read net of 18.8 um. A buffer or delay cell that only links members of one
fence, such as a hold buffer on the scan path between two capture
registers, joins that fence too, after the clock tree and again after global
routing. Outside it, both of its wires would leave the channel and return.
So does a clock buffer of the tree (on a clock net) that drives only one
fence's registers and its macro, and every repeater that repair strings onto a macro net, however
long the chain. The tree builder puts each leaf at the middle of its sinks,
which in a channel lies under a blockage, and legalization would otherwise
move it out of reach of its registers.

Every gap between macros reaches the logic in the centre only across its
own width, so the gaps hold their fences and nothing else. Besides the
channel mouths, the free rows of the gaps between the top macros, of the
channels under every macro and of the control strip between bank A and the
state memory are covered by placement blockages. After the taps are
placed, every row that a hard blockage crosses is cut into its stretches
between the blockages, on whole sites, and the taps under the blockages are
removed (``flow/tapcell.tcl``). The rows set the core area that the power
grid and the floorplan check read, so a row that alone still reaches an edge
of the core is kept whole: the bottom row, and one blocked row in the gap
east of bank A for the north edge. The core therefore stays 2789.44 um by
1381.76 um. Cut before the taps, the rows lost the core's edges (an inset of
up to 25.96 um, items-2). Left whole, the blocked rows held no tap, and the
early tap check counted 10.443% of the rows over 15 um from one (items-0).
With the cut it counts 0.378%, which are the two rows kept whole (items-8).

The cut empties eight row levels (four at 976.48 to 984.64 um and four at
1379.04 to 1387.20 um), and a row level with no row breaks the detailed
placer's row index: in signoff-6 five tie cells two rows below one such gap
failed sign-off's region placement check though they lay in their fences.
Every empty level therefore gets back a row of one site at the core's west
edge, under the first macro, where no cell can stand. The rows are added
after the power grid, which removes rows that no strap reaches and took
out the same rows added in the tap step (closure-1 and closure-2,
runs/closure.rst). From closure-3 on the region placement check passes.

Every stretch of a row between hard blockages and macros is a
well of its own, cut off from its neighbours, so each stretch then gets
taps until no site in it lies over 14 um from one along the row. Without
them, the narrow fence strips in the channels held wells with no tap: their
tie cells failed the tap check and their n-wells were VPWR opens in layout
versus schematic (signoff-2).

Placement blockages 50 um long cover the open ends of every channel, where
the routes out of the channel and the routes along the control strips
cross. They are hard blockages. With soft ones, repair and hold buffers
filled the west mouth of the channel between the noise and state memories
after global routing, and the router overflowed there (543% of capacity).

Every SRAM address pin that logic drives gets a ``buf_8`` of its own, after
the first repair of slew and load, and the buffers are kept through every
later repair. Each time the fence members are put next to their pins, the
address buffers take the free sites next to their pins first and the capture
registers then take the sites next to their read pins. Both are locked
there, so each address buffer lies within 6 um beyond the halo (11 um of its
pin). This holds the address pins to the design-wide transition limit that
the constraints set in place of the macros' 0.04 ns limit. The mask pins are
tied high and need none.

The capture registers are locked because the repair buffers of later stages
pushed a free one along its strip. In signoff-5 ``u_noise_ram``
``rdata0_q[9]`` stood 12 um from its pin after placement and 139 um after
global routing, and the read pin carried 29.65 fF at ss against 27.56 fF.
With the locks every read net is under 100 um after global routing (76 um at
most), and the worst read pin carries 16.2 fF at ss after the ECO
(items-8). Repair copies the lock of a cell to the repeater that it puts in
front of it, so locked repeaters are released before the sites are handed
out. Held, they took the sites next to two state memory address pins and
pushed those buffers 13.18 um away (items-7).

Repair also leaves repeaters in a fence that the fence rule does not name
and that touch neither the macro nor a member, and every path through such a
repeater runs into the channel and back. A ``u_mat2`` read path went 1 mm
west into that fence and out again (margins-2). Before and after the repair
to the placement margin, these repeaters leave the fence and are placed at
the middle of the cells that they connect (``flow/place_repair.tcl``). In
margins-3 the two passes released 36 and 16 repeaters.

No fence is drawn for the logic units. Placement finds the order that the
data flow asks for from the connections alone, and the floorplan check holds
it: the engine and output unit lie west of the projection and probe input,
and the slave and configuration lie east of the middle in the south half, by
their pins. The engine, the largest unit, spans the middle of the die.

The configuration registers alone are steered. The placer pulls
``u_cfg_regs`` north of the die's middle, towards the datapath that they
feed, and the floorplan check failed on them (centroid at (1814, 736) um,
items-ctl-1). An inclusive region of 200 um by 100 um over the middle of the
AHB pins, its top 40 um south of the die's middle, is made with the
floorplan and taken out right after global placement
(``flow/place_global.tcl``), so no later legalization sees it. The registers
stay where global placement put them (centroid at (1696, 617) um, items-8),
and the first global route overflows by 918 tracks against 2,790 without
the region (items-8, items-ctl-1). The region is small because this placer
keeps every other cell out of an inclusive region as well. One of 545 um by
672 um held only taps and its members, and legalization after the clock tree
failed 478 sites short (items-2). An earlier region over the AHB pins,
500 um high, made global routing fail (full-grt-5).

Pins
====

The 214 pins follow the spine's order from west to east, each bus least
significant bit first. They lie on met4 at a pitch of 1340 / 214 = 6.26 um,
each snapped to the nearest met4 track (0.92 um), starting 735 um from the
die's west corner, and are 2 um long.

Power grid
==========

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - layer
     - width (um)
     - pitch (um)
     - use
   * - met1
     - 0.48
     - 2.72
     - cell rails, along every row
   * - met4
     - 1.60
     - 27.14
     - upright straps over the logic, cut 5 um from every macro
   * - met5
     - 1.60
     - 27.20
     - horizontal straps over the whole core, macros included, run out to
       the die's west and east edges

VPWR and VGND alternate within each pitch. Each macro's met4 ring
(``vccd1``, ``vssd1``) meets every met5 strap of its net that crosses it,
about 15 of each. Each met5 strap carries a 2 um feed pin at both ends, 100 on VPWR and
102 on VGND, where the chip's grid continues it.

The drop estimate follows the specification's IR drop section. There are 50
straps of 1.6 um on each net, 80 um in all, against the 36 um needed for 1%.
With 66 mA fed from both ends over 2790 um, the met5 drop at the centre is
0.066 A x 0.0285 ohm/sq x 2790 um / 80 um / 8 = 8.2 mV, or 0.46%. A met1 rail
between two met4 straps of its net adds well under 1 mV. Sign-off's static
drop analysis gave 0.43% in signoff-5. That figure is also an estimate,
because the SRAM power comes from their typical models.

Scan
====

After the floorplan every register is swapped for its scan cell, with the
test enable on ``scan_en``. After the first global placement the registers
are stitched by location into eight chains:

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - chains
     - clock
     - order
   * - 0 to 6
     - ``core_clk``
     - equal slices from west to east, lengths within one register
   * - 7
     - ``fabric_clk``
     - all fabric registers

Within a slice the chain runs through 60 um bands of rows from south to
north, each band walked the other way from the last. Chain k starts at
``scan_in[k]`` and ends at ``scan_out[k]``, each through a buffer at its pin.
No chain ends on a register of a synchronizer wrapper or on a register whose
data comes from another clock or from a constant. The test enable gets a tree
of its own: a root buffer at the pin, a trunk buffer for each 700 um tile (at
most 16 leaves) and a leaf buffer for each 150 um tile (at most 40 enables).
Buffers that placement put on ``scan_en`` earlier are taken out first, and
the tree is kept as built through the later repairs. After the clock tree, a
mid buffer for each 1000 um tile and a top buffer for each 2000 um tile are
added between the root and the trunks: with the root driving every trunk,
its net spanned the die and its slew was 1.6 ns at ss (signoff-4). Built
before placement, the same levels moved the placement and cost 1.5 ns of
setup (full-route-7).

The tree hook leaves the scan enable tree as built, for the reasons given in
Clock trees, section Scan enable tree. The ECO moves leaves whose enables
see over 0.6 ns at ss and resizes drivers over 0.64 ns. The net of
``scan_en_mid_0``, a ``buf_16`` that drives 12 trunks over a box of 745 um by
645 um, stays over the 0.75 ns limit at ss (0.803 ns, trees-12). A mid for
every 6 trunks took each mid net under the limit but cost 1.8 ns of setup
(trees-13), so it was not kept.

Stages
======

Each stage is redone only when the hash of its inputs (netlist,
constraints, technology set-up, settings and scripts, and the stamp of the
stage before) differs from its stamp, and each leaves a database and a DEF
in ``build/flow/<stage>/``. The flow reads the flow constraints, in which the
test inputs are free so that shift paths are repaired too.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - target
     - what it does
   * - ``floorplan``
     - outline, pins, scan cells, macros in the arrangement that
       ``FLOORPLAN_ARRANGEMENT`` names and fences, taps, rows cut at the
       hard blockages, the configuration registers' region, power grid
   * - ``place``
     - global placement, the region taken out, fence members to their pins
       (address buffers, then capture registers, both locked), scan
       stitching, repair of slew and load, detailed placement, stray
       repeaters released from the fences, timing repair to 10% of the core
       period (1.25 ns) with the repair's option for the ends within its
       reach, stray repeaters released again
   * - ``cts``
     - clock tree, upper levels of the scan enable tree, the fence rule,
       clock nets repaired to 0.30 ns on trunks and 0.40 ns on leaves at ss
       (scan enable tree left as built), constraints read again with the
       tree built, timing repair to 6% (0.75 ns), hold repair with the delay
       cells, legalization
   * - ``grt``
     - constraints read again with the tree built, global routing, repair of
       slew, load, setup to 3% (0.375 ns) and hold on the global routes,
       antenna diodes with a 30% margin on every ratio
   * - ``route``
     - detailed routing, antenna repair on the detailed routes, fill cells
   * - ``eco``
     - on the routed database in two passes, each on a fresh extraction
       with every corner in a session of its own. The clock pass moves
       clock leaves whose sinks see over 200 ps of slew at ss, and scan
       enable leaves whose enables see over 0.6 ns, to the middle of their
       sinks; re-hangs or strengthens the leaves of port registers clocked
       over 0.25 ns after their clock's mean; gives fence registers' scan
       enable leaves leaves of their own inside the fences; and splits
       scan enable buffers whose loads see over 0.6 ns among copies on the
       same input net, each at its part's middle or, with no free stretch
       within 150 um of it, beside the buffer. The repair pass resizes in
       place the drivers of pins over 0.64 ns at ss and of load misses,
       buffers long nets that resizing cannot mend with chains of
       ``buf_8`` repeaters about every 450 um, splitting any segment that
       the free stretches made longer than 562 um, gives delay cells and
       SRAM outputs on long nets a buffer and repairs hold only where it
       fails. New and moved cells take the free stretch of row nearest to
       where they are wanted and are held there; the changed cells are
       then legalized with every other cell held, except antenna diodes
       in the gap beside a tie cell, which move with them. Only nets with a
       changed or moved pin are routed again, with antenna repair and fill
       cells
   * - ``finish``
     - metal fill, final netlist and DEF, extraction with the slow corner's
       rules, GDS with the pin shapes also drawn as metal
   * - ``final``
     - the finished DEF and GDS at ``build/flow/final/``, where sign-off
       reads them
   * - ``views``
     - hand-off views in ``build/views/``: GDS, abstract LEF, final netlist,
       a timing view and SPEF for each corner (ss, ff, tt) and the
       constraints of each mode
   * - ``check-views``
     - the abstract against the finished DEF and each corner's timing view
       against flat timing of the routed design, then nine doctored copies
       of the views, which must fail
   * - ``check-margins``
     - the worst setup slack of each clock in func at ss after placement,
       tree and global route against 10%, 6% and 3% of its period, by
       ``flow/tech/check_stage_margins.py``
   * - ``check-rc``
     - arrival at the 1,000 worst setup endpoints of the extracted routed
       design against the layer table's estimates on the global routes and
       from the placement: 95% within 8% and a mean error within 3%, and
       the bounds on the parts and the slack of Technology and flow,
       section Layer RC
   * - ``check-floorplan``
     - the placed design against the targets above, then each doctored copy
       of its DEF in ``tests/cases/floorplan``, which must fail
   * - ``check-place``
     - the placed design in func: constraint gaps, placement legality and
       supply connection
   * - ``place-timing``, ``cts-timing``, ``grt-timing``, ``route-timing``,
       ``finish-timing``
     - setup and hold in func, shift and capture at ss and ff, one corner
       loaded at a time, with estimated wires up to global routing and
       extracted ones after it (maximum rules at ss, minimum at ff), and the
       50 worst func paths at ss by module
   * - ``picture``
     - a picture of the placed design with its fences

The ECO resizes against 0.64 ns rather than the 0.75 ns limit, because
sign-off's extraction reads up to 18% more slew than the flow's on long
nets. In trees-9, 20 scan enable pins of the ``u_mat2`` registers that the
ECO had read under the limit failed sign-off at 0.750 to 0.757 ns. On
trees-12 the repair pass resized 19 drivers: three clock trunks, six scan
enable leaves and ten repair buffers on long data nets. The diodes beside
tie cells are moved because the detailed router's antenna repair can put a
diode in the one-site gap that a tie cell keeps clear, and the ECO's
placement check then stops on it. Three diodes beside the noise memory's
tie cells stopped the ECO of items-6. The closing runs signoff-7 and
signoff-8 took the ECO with this move to the finished layout, and their
placement checks passed. What the ECO of each closing run changed is
listed in runs/eco.rst.

The router can detour a long net round a crowded channel mouth: in
signoff-11 two nets from the ``u_mat2`` read registers into the logic, 800
um apart end to end, ran down the die's west edge and along its bottom over
2.75 and 2.81 mm, and their loads saw 1.40 and 1.05 ns at ss. The ECO's
last pass reads the route of each net longer than 1,000 um whose worst load
is over 0.64 ns, and puts ``buf_16`` repeaters on points of that route that
have a free stretch within 30 um, at most 600 um apart, or one at the corner
of an L-shaped route between driver and load where a free stretch lies
within 100 um. Where neither exists the net is left as routed.

The last pass runs twice, the second time on the first one's routing,
since routing can take untouched nets round a crowded channel as well. The
flow's timing holds tie nets constant and reads no slew on them, while
sign-off reads one: in trial p1 the tie cells of ``u_mat2``'s unused port 1
address pins stood 565 um from the macro, and the repair's buffers on those
nets, routed round the channel over 1,839 um, left four pins at up to
1.41 ns at ss. The ECO's first pass gives every load that a tie cell
reaches from more than 50 um away, through buffers or inverters, a tie cell
of its own beside it, left to legalization so that the tie cell's padding
holds, and removes the repeaters and tie cells left without a load.
