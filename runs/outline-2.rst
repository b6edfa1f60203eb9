Outline attempt 2: paired side stacks
=====================================

The die is 2686 um by 1343 um (3,607,298 um2) with the core inset 10 um,
so it meets the goal of at most 3,610,000 um2 at 2:1. The macros are placed
by ``flow/floorplan_paired.tcl`` (``FLOORPLAN_ARRANGEMENT = paired``). Each
run took the synthesized netlist of signoff-5 through the flow of 465968e
and the floorplan scripts committed with this record, to global route in a
private copy with 4 threads. outline-1 is the first arrangement taken
through the same flow in the same copy, and it gave the signoff-5 figures
again.

Arrangement
-----------

The core has 1321.92 um of rows, and three stacked macros take 1249.62 um
of it. The 72 um left cannot hold the first arrangement's two channels of
38.86 um, its bottom channel and its tie rows, so each gap between stacked
macros is made to serve two edges. The lower two macros of each stack face
their data edges across one channel of 38.86 um (a halo and a strip of
14.43 um on each side). The upper two face their port 1 edges, which hold
only tied pins and the unused ``dout1``, across 11.26 um, which holds no
row. The top macro's data edge then faces the five rows at the top of the
core. Every top edge keeps the 6.9 um grid.

Across the die the two stacks, the centre column and the ring take
2529.08 um of the 2665.70 um of sites. The ring is flipped (FN), so that
its tie edge meets the noise memory's tie edge across the two halos
(10.12 um) and its control edge shares the east strip with bank B. The
west and east control strips are 63.02 um and 63.48 um, each shared by two
control edges.

.. list-table::
   :header-rows: 1
   :widths: 26 12 24 14 24

   * - macro
     - orientation
     - lower left (um)
     - top edge (um)
     - data edge faces
   * - ``u_mat0``, ``u_mat3``
     - S, FS
     - 10.12 / 1992.72, 12.41
     - 428.95
     - north, shared channel
   * - ``u_mat1``, ``u_mat4``
     - FN, N
     - 10.12 / 1992.72, 467.81
     - 884.35
     - south, shared channel
   * - ``u_mat2``, ``u_mat5``
     - S, FS
     - 10.12 / 1992.72, 895.61
     - 1312.15
     - north, top rows
   * - ``u_noise_ram``
     - N
     - 756.24, 895.61
     - 1312.15
     - south, channel with the state memory
   * - ``u_state_ram``
     - FS
     - 756.24, 440.21
     - 856.75
     - north (port 0), south (port 1 to the logic)
   * - ``u_ring_ram``
     - FN
     - 1449.46, 914.65
     - 1312.15
     - south, logic

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - outline-1 (first arrangement)
     - outline-2a
     - outline-2b
   * - die (um)
     - 2810 x 1405
     - 2686 x 1343
     - 2686 x 1343
   * - utilization at global placement
     - 50.1%
     - 61.1%
     - 62.5%
   * - func WNS at ss after placement (margin +1.25 ns)
     - -0.068 ns
     - -0.289 ns
     - +0.049 ns
   * - tracks over capacity after the router's iterations
     - 3,034 on 1,367 gcell edges
     - 9,852 on 5,037 gcell edges
     - 11,800, 641 gcell edges short of tracks
   * - gcell edges in the congestion report
     - 1,196
     - 4,420
     - 4,770
   * - global route
     - completes
     - stopped after the first repair (18,195 tracks over)
     - stopped (congestion)
   * - func WNS at ss after global route (margin +0.375 ns)
     - +0.228 ns
     - not reached
     - not reached

In both runs global placement raised its target density from 0.55 to 0.62
and 0.63, because the free rows left at the smaller die held the cells at
over 61%.

outline-2a left the top rows above the noise memory and the ring open to
placement, and engine cells went there (``u_engine/lane[2]`` product
registers at y = 1320 um). Their nets could leave only through the 10 um
gap between the two macros or the west strip. The router counted 396 nets
across the edge of the noise memory's area against 194 tracks, and after
the first repair the tightest gcell near (759, 1283) um asked for 456% of
what detailed routing can fill. outline-2b keeps those rows to their
fences (``top_rows_fenced`` in ``flow/floorplan.tcl``, which the default
arrangement does not set).
Placement timing then improved to +0.049 ns, but global routing failed
earlier, on the top macros of the stacks. The worst gcells of its
congestion report lie in the rows above ``u_mat2``::

   violation type: Horizontal congestion
   	comment: capacity:31 usage:51 congestion:20
   	bbox = (531.3000, 1331.7000) - (538.2000, 1343.0000)

and the router counted 339 nets across the edge of bank A (from x = 0 to
683.1 um, above y = 420.9 um) against 248 tracks. The next worst places are
the mouths of the shared channels at y = 430 um to 470 um on both stacks.

Limits
------

The top macro of each stack has its 64 data pins on the north edge, and
the only ways from there to the logic are the 63 um control strip, already
holding two control fences, and the top rows along the die's edge. The
shared channel below it carries 128 data nets through one mouth. Neither
can be widened, because the stacks and the top rows take all of the
height. This arrangement does not route globally at this die, and no
setting was changed to make it do so.

Picture
-------

``doc/outline_2.png`` shows the placed design of outline-2b. The stacks
fill the west and east edges, the noise memory and the flipped ring sit
side by side at the top between them, and the state memory stands below
the noise memory. The logic fills an L below the state memory and under
the ring. The strips above the top macros and between them are thin bands
of fenced cells. No global route picture exists, since both runs stopped in
global routing.

Not done
--------

Clock tree timing was not reported, and nothing beyond global route was
run. The tap check and the early sign-off's ``tapped_rows`` item were not
run on this arrangement. It blocks more rows than the first, so that item
is expected to get worse.
