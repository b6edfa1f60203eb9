Outline attempt 3: state memory in the logic
============================================

The die is 2686 um by 1343 um (3,607,298 um2) with the core inset 10 um,
the same outline as attempt 2. The macros are placed by
``flow/floorplan_island.tcl`` (``FLOORPLAN_ARRANGEMENT = island``). Each run
took the synthesized netlist of signoff-5 through the flow of 465968e and
the floorplan scripts committed with this record, to global route in a
private copy with 4 threads. outline-1 is the first arrangement in the
same copy.

Arrangement
-----------

Attempt 2 showed that a data edge facing the top rows of the core cannot
reach the logic, so here every data edge faces down or into logic. The
noise memory, the ring and the top macro of each stack sit against the
core's north edge (top edge 1325.95 um, 6.85 um below the last row), so no
rows are left above them. The top macro's data edge faces the middle
macro's tie edge across 25.06 um: a halo, three rows of data strip, two
tie rows and a halo. The lower two macros face their data edges across one
channel of 38.86 um, as in attempt 2. The two channels take 63.92 um of
the 72.3 um of rows that three stacked macros leave, and the 6.9 um grid
of the top edges leaves the rest above and below the stacks.

The state memory is centred between the stacks, 308 um from each, with its
port 0 data strip against the noise memory's, so the rows beside and below
it are open to logic. The mouths of both channels of each stack, and bank
A's and bank B's control edges below the top row, face those rows rather
than a control strip. The ring is flipped (FN) as in attempt 2, and the
control strips in the top row are 63.02 um and 63.48 um.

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
     - FN, N
     - 10.12 / 1992.72, 909.41
     - 1325.95
     - south, channel over the middle macro
   * - ``u_noise_ram``
     - N
     - 756.24, 909.41
     - 1325.95
     - south, logic and the state memory
   * - ``u_ring_ram``
     - FN
     - 1449.46, 928.45
     - 1325.95
     - south, logic
   * - ``u_state_ram``
     - FS
     - 1001.42, 419.51
     - 836.05
     - north (port 0), south (port 1 to the logic)

Results
-------

outline-3a left a band of 60 um of logic rows between the noise memory's
data strip and the state memory's. Its worst paths after global route ran
inside the engine's multipliers: ``u_engine/lane[3].u_lane/u_mul/b_q[0]``
stood in that band at (1657, 804) um and its products at the core's south
edge, so the operand crossed 700 um through four repeaters before the
array (-2.132 ns). outline-3b moves the state memory up against the noise
memory (state top edge 773.95 um to 836.05 um), which gives the logic below
it 62 um more height. The engine's worst path after global route was then
-0.022 ns, and that of the multipliers +0.075 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - outline-1 (first arrangement)
     - outline-3a
     - outline-3b
   * - utilization at global placement
     - 50.1%
     - 61.5%
     - 62.9%
   * - func WNS at ss after placement (margin +1.25 ns)
     - -0.068 ns
     - -0.265 ns
     - -0.202 ns
   * - tracks over capacity after the router's iterations
     - 3,034 on 1,367 gcell edges
     - 9,507 on 5,326 gcell edges
     - 8,379 on 4,247 gcell edges
   * - tracks over capacity after the stage's repairs
     - 5,997 on 4,044 gcell edges
     - 11,598
     - 9,764
   * - share of the die over 100%, tightest area
     - 0.6%, 126%
     - 3.8%, 133%
     - 3.0%, 144%
   * - gcell edges in the congestion report
     - 1,196
     - 4,706
     - 3,637
   * - gcell edges with more wires than tracks at the end
     - none
     - 10
     - 38
   * - global route
     - completes
     - completes
     - completes
   * - func WNS / TNS at ss after global route (margin +0.375 ns)
     - +0.228 ns / 0
     - -2.132 ns / -176.4 ns
     - -2.671 ns / -3.664 ns
   * - hold WNS at ff after global route
     - +0.038 ns
     - +0.114 ns
     - -0.098 ns

Both runs route globally, with every gcell edge still holding free tracks
after the router's iterations. The worst places are the mouths of the
shared channels in both stacks, as in this line of the outline-3b
congestion report, at the top of ``u_mat0``::

   violation type: Horizontal congestion
   	comment: capacity:18 usage:28 congestion:10
   	bbox = (558.9000, 427.8000) - (565.8000, 434.7000)

The 100 um squares at those mouths carry 598 and 421 tracks over capacity
in outline-3b, and the channels over the middle macros 274 and 225.

The outline-3b figure of -2.671 ns comes from two SRAM read nets.
``u_mat3/rdata0_q[16]`` stands at (1967, 283) um in bank B's control strip,
not beside its pin at (2334, 428) um, and after global routing its read
net is a chain of 21 repair buffers and inverters that starts with a
``clkbuf_1`` driving 129 fF (1.81 ns). ``u_mat2/rdata0_q[13]`` is the other (-0.944 ns). The
other 48 of the 50 worst paths are within -0.027 ns. In both runs 13 to
15 of the 32 read capture registers of ``u_mat2`` and of ``u_mat3`` stand
in the fence's control strip rather than its data strip, and in the
signoff-5 layout 32 of ``u_mat0``'s and 28 of ``u_mat3``'s do. This is a
matter of the fences, which the congested channels expose, and it is not
repaired here.

Limits
------

The shared channels carry 128 data nets through one mouth each, and they
cannot be widened, because one more 6.9 um step of the grid does not fit
in the height that is left. The global route overflow is 2.8 times that of
the first arrangement, and the tightest area lies at the die's west edge
beside ``u_mat0`` (x = 0 to 27.6 um, y = 358.8 to 386.4 um). Whether
detailed routing closes it was not tried.

Picture
-------

``doc/outline_3.png`` shows the design of outline-3b after global route.
The stacks fill the west and east edges and the top row closes the north
edge with only thin fenced strips between its macros. The state memory
sits under the noise memory with logic on its other three sides, and the
logic spreads into the two pockets of about 300 um between it and the
stacks, which the channels of both stacks open into.

Not done
--------

Detailed routing, extraction and sign-off checks were not run, and the
tap check and ``tapped_rows`` were not measured. The hold miss at ff
(-0.098 ns, one endpoint) was not looked into. No fence setting was
changed.
