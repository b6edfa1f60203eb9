Outline attempt 4: turned macros
================================

The die is 2686 um by 1343 um (3,607,298 um2) with the core inset 10 um,
as in attempts 2 and 3. Here five 512x32 macros are turned, which the LEF
allows (``SYMMETRY X Y R90``). The macros are placed by
``flow/floorplan_turned.tcl`` with the geometry of
``flow/outline_turned.tcl`` (``FLOORPLAN_ARRANGEMENT = turned``), and the
pins by ``flow/pins.tcl``. Each run took the synthesized netlist of
signoff-8 (commit a4735b6) through the flow of 124e701 in a private copy
with 6 or 8 threads, with the die, core and arrangement set in the copy's
``flow/config.mk``. Since then ``flow/config.mk`` takes the die and core
from ``FLOORPLAN_ARRANGEMENT``, so ``make grt FLOORPLAN_ARRANGEMENT=turned``
in a clean checkout builds this arrangement.

Arrangement
-----------

Three stacked unturned macros leave 72.3 um of rows for every channel, so
the macros form two bands instead. Five turned 512x32 macros stand on the
south edge (683.1 um high, 416.54 um wide) and three unturned 512x32 and
the ring hang from the north edge. Across, the turned band takes
2,082.7 um of the 2,665.7 um of rows, and the north band 2,529.08 um.

A turned macro's data edge is upright, so every turned data edge faces a
gap of logic rows that opens into the strip between the bands, and each
gap holds one cluster of the pin row. Two data edges face each gap. The
port 0 control pins (on the former west edge, 40 to 184 um from the data
edge) face the strip, and the port 1 tie pins face the rows under the band
or the neighbour's back edge across a 22 um back gap. The state memory,
whose port 1 reads for the engine, has its port 0 data edge in the first
gap and its port 1 data edge in the second, with its port 1 address
drivers in the rows under it. The north band's data edges face south into
the strip, and the noise memory sits above the state memory.

.. list-table::
   :header-rows: 1
   :widths: 18 12 22 48

   * - macro
     - orientation
     - lower left (um)
     - edges
   * - ``u_mat0``
     - FE
     - 20.70, 22.32
     - data east (gap 1), control north, ties west (core edge) and south
   * - ``u_state_ram``
     - E
     - 612.26, 22.32
     - port 0 data west (gap 1), port 1 data east (gap 2), control north,
       port 1 address south
   * - ``u_mat1``
     - E
     - 1168.86, 22.32
     - data west (gap 2), control north, ties east (back gap) and south
   * - ``u_mat3``
     - FE
     - 1607.24, 22.32
     - data east (gap 3), control north, ties west (back gap) and south
   * - ``u_mat4``
     - E
     - 2248.48, 22.32
     - data west (gap 3), control north, ties east (core edge) and south
   * - ``u_mat2``
     - FN
     - 20.70, 902.51
     - data south (strip), control east, ties west and north
   * - ``u_noise_ram``
     - N
     - 750.72, 902.51
     - data south (strip), control west, ties east and north
   * - ``u_ring_ram``
     - FN
     - 1455.90, 921.55
     - data south (strip), control east, ties west and north
   * - ``u_mat5``
     - N
     - 1982.60, 902.51
     - data south (strip), control west, ties east and north

The turned band rests 11.44 um above the core's lower edge, for a halo and
two tie rows, at a height that puts each turned macro's outer ground ring
side under a met5 ground strap of the core grid. The north band's top
edges are 1.15 um above a multiple of 6.9 um with two tie rows above. The
strip between the bands has 187.1 um of rows between the halos.

The gaps are sized from the nets through their mouths. A mouth of width w
offers about 2.39 w upright tracks on met2 and met4 after the router's
adjustments (0.35 and 0.10), and each 512x32 macro sends about 80 nets
through it (data, address, mask and control), the state memory about 120.

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 22 24

   * - gap
     - span (um)
     - data edges
     - nets through the mouth
     - tracks across the mouth
   * - 1
     - 437.24 to 612.24
     - ``u_mat0``, state port 0
     - about 210, and 69 pins
     - about 418
   * - 2
     - 1028.80 to 1168.80
     - state port 1, ``u_mat1``
     - about 120, and 37 pins
     - about 335
   * - 3
     - 2023.78 to 2248.48
     - ``u_mat3``, ``u_mat4``
     - about 160, and 108 pins
     - about 537

The pins keep met4, the spine's order and the south edge, in three
clusters that start 10 um inside each gap: ``est_valid`` to
``core_rst_n`` (69 pins from 447.24 um at 2.246 um pitch), ``probe_valid``
to ``fabric_rst_n`` (37 from 1038.80 um at 3.243 um) and ``ahb_hsel`` to
``scan_out`` (108 from 2033.78 um at 1.895 um), each snapped to a met4
track. The configuration registers' region falls in gap 3. The start
utilization is 44.6% of the 959,178 um2 that macros and halos leave
(427,998 um2 of synthesized cells without scan), from the floorplan
check on the floorplan of outline-4c.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - outline-4a
     - outline-4b
     - outline-4c
     - outline-4d
   * - fences along data edges
     - 30 um, as the first arrangement
     - four rows on every edge
     - four rows across, 20 um along upright edges
     - as 4c, and the engine steered west of 1449 um
   * - utilization at global placement
     - 70.1%
     - 59.1%
     - 61.4%
     - 45.0% outside, 64.7% in the engine's region
   * - placement
     - legal; repair left 2,932 slew, load and fanout misses for want of
       free sites
     - legalization failed: 2,135 um2 of fence cells found no place
     - legal
     - legal; repair ended at -19.87 ns
   * - func WNS at ss after placement (margin +1.25 ns)
     - -1.076 ns
     - not reached
     - +0.879 ns (engine multipliers)
     - not measured
   * - global route
     - stopped in the tree stage
     - not reached
     - failed: 69,873 tracks over capacity, 19.1% of the die over 100%
     - stopped before the tree

outline-4a kept the first arrangement's 30 um fences. Along open logic
they held about 2,400 um2 of cells each in 22,000 um2, and the nine of
them kept 200,000 um2 from the rest, so legalization reported 86.4%
(79.0% for the first arrangement in signoff-8) and the repair had no room
for buffers. Four rows serve across a horizontal edge,
but along an upright edge each row of the fence is only as long as the
fence is deep, and at four rows the widest scan registers found no place
beside a tap (outline-4b). outline-4c gives the upright fences 20 um.

outline-4c placed legally with the worst func path at +0.879 ns at ss,
0.371 ns short of the stage margin; all 50 worst paths run inside the
engine's multipliers (``u_engine/lane[3].u_lane/u_mul/b_q[3]`` to
``product[46]``), which placement spread along the strip. Global routing
then failed on congestion, with these tracks at the end:

======  ==========  ==========  =======  =============
layer   capacity    demand      usage    over capacity
======  ==========  ==========  =======  =============
met1    169,959     142,110     83.6%    39,179
met2    184,507     158,216     85.8%    17,094
met3    198,261     144,139     72.7%    9,884
met4    183,115     121,179     66.2%    3,716
total   735,842     565,644     76.9%    69,873
======  ==========  ==========  =======  =============

The most crowded gcells, (1987.2, 676.2) to (2014.8, 703.8) um, lie at the
mouth of gap 3 beside ``u_mat3``'s control edge and ask for 3.55 times
what they can route. The congestion report, summed over 100 um
squares (tracks over capacity; each square named by its lower west
corner; the squares above y = 1000 um, under the north band, and east of
x = 2400 um hold none), puts nearly all of it in the strip between the
bands and in gap 3::

   y \ x    0  100  200  300  400  500  600  700  800  900 1000 1100 1200 1300 1400 1500 1600 1700 1800 1900 2000 2100 2200 2300
     900    .    .   21  102   56   47  101  125  104  114  106  105  121  136  201  442  350  388  297  290   93    6   23    .
     800    6    4   88  488  330  373 1026 1318 1145 1235 1108 1142 1584 1657 1152 1617 1171 1396  964 1489 1064  123   75   13
     700    7    6  185  864  756  789 1215 1263 1203 1233 1560 1523 1693 1770 1197 1511 1445 1569 1034 1653 1966  807  512   11
     600    .    .    .    .  447  672   84    .    .    .  675  733  106    .    .   14    .    .    .  436 1372 1398  608    .
     500   11   15   14   15   70   46   16   15   14   15  529  538    .    .    .    .   56   60   56  248 1354 1737  740    .
     400    .    .    .    .    5    1   26   30   28   30   71   46   14   15   14   12    .    .    .   20  441  492  209    .
     300   11   15   14   15    5    .   26   30   28   30  179  191   70   75   70   60   14   15   14   15    9    .    .    .
     200    .    .    .    .    .    .   26   30   28   30   20    5    .    .    .    .    .    .    .    .    9   13    .    .
     100    .    .    .    .    .    1    .    .    .    .    7    3    .    .    .    .   28   30   28   30   10   26    .    .
       0    .    .    .    .    .    8    .    .    .    .    1  198  371  360  336  328  298  315  294  360   97    2    .    .

The row at the bottom, under ``u_mat1`` and ``u_mat3``, is the rows under
the band, which the router used for pin nets between gaps 2 and 3 and for
the scan enable's root net. The upper 200 um of gaps 1 and 2 carry 450 to
730 tracks over capacity in each square, where engine cells placed in the
gaps reach the strip, and their lower parts little.

Nets across the strip
---------------------

Across any upright cut of the strip that meets no gap, the strip offers
about 550 horizontal tracks: 187.1 um at 2.94 per um on met1 and met3 after
the router's adjustments (0.45 and 0.10). The nets whose pins lie on both
sides of such a cut, counted on the legalized placement of outline-4c,
were:

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 10 10 10 10

   * - cut at x (um)
     - 700
     - 800
     - 900
     - 1300
     - 1500
     - 1800
     - 2000
   * - nets across
     - 652
     - 732
     - 701
     - 802
     - 709
     - 777
     - 828

Placement put the engine in all of the strip and the gaps (lane
centroids near x = 225, 1107, 1330 and 2116 um in outline-4b's global
placement), because no free area of the outline holds it whole: the
engine is about 306,000 um2 of the 483,000 um2 of synthesized cells and
is tightly connected (each lane's operand selectors exchange 260 to 800
nets with the engine's core). outline-4d steered the engine west of
1449 um for global placement. The output unit then left its pins in gap 1
for the east end (its centroid moved to x = 2077 um), and the repair
after placement ended at -19.87 ns, so the run was stopped.

Even with the engine whole, the strip is the only east-west path. The
projection array and the host logic read and write every memory (about
75 nets for each matrix memory, 110 for the state memory, 67 for the
noise memory and 106 for the ring). ``u_mat0``, ``u_mat2`` and the state
memory's port 0, all west of x = 700 um, exchange about 230 nets with the
host and projection logic at the east end before any net of the engine,
against the 550 tracks of the strip.

Limits
------

Global routing asked for 437,769 tracks in the first arrangement
(signoff-8, 45% of 971,084) and 438,413 in outline-3b (signoff-5's
netlist, 60% of 724,634), but 565,644 in outline-4c (77% of 735,842) with
the netlist of signoff-8: the detours along the strip and between the
gaps raised the wiring by 29%.

The turned band frees height only by leaving a strip of 187 um between
the bands as the one east-west path and cutting the rest of the free area
into gaps of 140 to 225 um. In that outline the 0.31 mm2 engine has no
place to sit whole, and the nets across the strip are 1.2 to 1.5 times
the tracks it offers, so global routing fails. The gap mouths overflow
where the engine's cells in the gaps reach the strip; the pin clusters
did not limit the run.

Picture
-------

``doc/outline_4.png`` shows outline-4c after the tree stage, the last
stage that completed: the two bands, the logic filling the strip and the
three gaps, and the fences along the data edges.

Not done
--------

The supply hook-up of the turned macros was not built. The met5 straps
planned over the rings' short sides were not drawn by the grid script of
124e701 (the grid generator produced no strap with them), so each turned
macro had one via on its ground ring and none on its power ring; that
script was taken out again, and no drop analysis was run. Detailed
routing, extraction and sign-off checks were not run. No second
arrangement with turned macros was run, since the strip's count holds for
every split of the five turned macros into gaps.

Since this was found, the flow's configuration stops any build with
``FLOORPLAN_ARRANGEMENT = turned`` at the floorplan stage, with this
section named as the reason, so that unpowered macros cannot reach
placement; the arrangement's scripts stay with this record. Run on the
commit that added the stop, ``make floorplan FLOORPLAN_ARRANGEMENT=turned``
ended with make's error 2 and the message "FLOORPLAN_ARRANGEMENT = turned
stops here: its five turned macros have no supply hook-up".
