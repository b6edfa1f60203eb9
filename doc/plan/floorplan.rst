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
state memory are covered by placement blockages, and the taps under them
are removed. Every stretch of a row between hard blockages and macros is a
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
the first repair of slew and load. The buffers are kept through every later
repair, take the free sites next to their pins before any other fence
member and are locked there, so each lies within 6 um beyond the halo (11 um
of its pin). This holds the pins to the design-wide transition limit that
the constraints set in place of the macros' 0.04 ns limit. The mask pins are
tied high and need none.

No fence is drawn for the logic units. Placement finds the order that the
data flow asks for from the connections alone, and the floorplan check holds
it: the engine and output unit lie west of the projection and probe input,
and the slave and configuration lie east of the middle in the south half, by
their pins. The engine, the largest unit, spans the middle of the die.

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
between two met4 straps of its net adds well under 1 mV. The full analysis
is the sign-off drop check, which has not been run yet, so these figures are
estimates.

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
setup (full-route-7). The ECO may resize the tree's buffers and move leaves
that lie far from their enables.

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
     - outline, pins, scan cells, macros and fences, taps, power grid
   * - ``place``
     - global placement, fence members to their pins, scan stitching, repair
       of slew and load, detailed placement, timing repair to 10% of the core
       period (1.25 ns)
   * - ``cts``
     - clock tree, constraints read again with the tree built, timing repair
       to 6% (0.75 ns), hold repair with the delay cells, legalization
   * - ``grt``
     - constraints read again with the tree built, global routing, repair of
       slew, load, setup to 3% (0.375 ns) and hold on the global routes,
       antenna diodes with a 30% margin on every ratio
   * - ``route``
     - detailed routing, antenna repair on the detailed routes, fill cells
   * - ``eco``
     - on the routed database, with each corner extracted in a session of
       its own: clock leaves whose sinks see over 200 ps of slew at ss moved
       to the middle of their sinks, the drivers of slew and load misses
       resized in place, delay cells on long nets given a ``buf_16``, hold
       repaired only where it fails; then the changed cells legalized with
       every other cell held, and only nets with a changed or moved pin
       routed again, with antenna repair and fill cells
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
   * - ``check-margins``
     - the worst setup slack of each clock in func at ss after placement,
       tree and global route against 10%, 6% and 3% of its period
   * - ``check-rc``
     - arrival at the 1,000 worst setup endpoints of the extracted design
       against the layer table's estimate on the global routes: 95% within
       8% and a mean error within 3%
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
