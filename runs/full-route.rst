Full design to GDS
==================

These runs took the full design with the iterative function unit (four
engine multipliers) from synthesis to a routed layout. Each was built with
``make tech synth final`` from a clean export of the commit named in the
table of runs. Synthesis gave 38,653 cells and 8,793 registers on every
commit from 086d06a on (37,756 before the synthesis script kept registers,
run full-place-3).

Placement margin
----------------

The first placement of the revised engine (full-place-3) met every
floorplan item, but the flow's own repair after placement aims at zero
slack, not at the stage margin. The worst func setup slack at ss was
-0.391 ns against the 1.25 ns margin, in the CORDIC step of the function
unit (37 cells)::

    func slow setup_wns -0.391 setup_tns -7.280 hold_wns 0.008 hold_tns 0.000
    u_engine/u_func  u_engine/u_func  17  -0.391  37  cordic_step[5] -> x_q[18]

After the clock tree and repair to its 6% margin the same design reached
+0.887 ns. Placement now repairs setup a second time, to the 10% margin,
in its own hook.

Global routing
--------------

Four runs failed in global routing, each at a narrow gap between macros
that logic had filled. The router reported how many nets had to leave the
region and how many tracks crossed its edge:

.. list-table::
   :header-rows: 1
   :widths: 14 36 26 24

   * - run
     - where
     - nets / tracks
     - cause
   * - full-grt-1
     - west mouth of the channel between the noise and state memories,
       543% of capacity at (800, 966)
     - overflow 16,388 after repair
     - soft mouth blockages let repair and hold buffers in
   * - full-grt-2
     - lower edge of the top row of macros, 264% at (1546, 980)
     - 715 / 503
     - engine, host and probe input cells in the gaps between the top
       macros (456, 60 and 341 cells)
   * - full-grt-3
     - out of the west stack, 281% at (662, 897)
     - 469 / 359
     - output unit cells (216) and clock buffers in the free rows of the
       bottom channel
   * - full-grt-4
     - out of the control strip between bank A and the state memory,
       184% at (787, 883)
     - 680 / 452
     - logic and repair buffers in the strip's free rows

Every gap between macros reaches the logic in the centre only across its
own width, on two layers. The fix follows the data flow: the gaps hold the
macros' fences and nothing else. The channel mouths got hard placement
blockages (full-grt-1), which also needed the taps under them removed
(full-place-4 failed legalization on 251 such taps). Then the free rows of
the gaps between the top macros, of the channels under every macro and of
the control strip beside the state memory were blocked in turn, and met3
and met4 were given back to the global router (adjustment 0.10 in place of
0.15).

Routed runs
-----------

With every gap blocked, global routing finished with no gcell edge over
its physical track count (8,438 tracks over the adjusted capacity, all on
edges with free tracks), and detailed routing reached zero violations in
10 to 13 minutes on 8 threads, antenna repair included. The first routed run
(full-route-1) routed globally a second time in its route stage, because the
flow's route target includes global routing, and that pass ran at the
floorplan's zero margin. Its report of the extracted design read no wires,
so its timing was not measured. The route stage now starts from the saved
global routes.

The second routed run (full-route-2) was timed with extracted wires,
maximum rules at ss and minimum rules at ff, one corner at a time:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ss
     - ff
   * - func worst setup slack
     - -0.150 ns
     - 4.868 ns
   * - func worst hold slack
     - 0.010 ns
     - -0.110 ns
   * - slew and load misses
     - 699
     - 310
   * - router violations, antenna violations
     - 0, 0
     -

The misses sit on the input and capture registers of ``u_noise_ram``,
``u_mat2``, ``u_state_ram`` and ``u_mat1`` (417 of them), on their scan
links and on hold buffers between them::

    u_noise_ram/u_macro/din0[22]          0.750    7.282   -6.532 (VIOLATED)
    u_mat2/rdata0_q[25]$_DFF_P_/Q         0.750    6.063   -5.313 (VIOLATED)
    u_noise_ram/hold40332/X               0.750    5.387   -4.637 (VIOLATED)

The hold buffers that repair puts on the scan path between two registers
of a channel fence belong to no fence, so legalization placed them outside
the channel, and both wires of each ran out through the crowded channel
mouth and back. A buffer or delay cell that only links members of one fence
now joins it, after the tree and again after global routing.

With the fences taking in those links (full-route-3, commit e9fd986) the
misses fell by half. Floorplan to GDS took 14 minutes on 8 threads, and the
views 45 seconds.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - full-route-2
     - full-route-3
   * - func worst setup slack, ss (TNS)
     - -0.150 (-0.150) ns
     - -0.082 (-0.082) ns
   * - worst hold slack, ff
     - -0.110 ns
     - 0.062 ns
   * - slew and load misses, ss / ff
     - 699 / 310
     - 361 / 35
   * - router and antenna violations
     - 0 / 0
     - 0 / 0
   * - instances without taps and fill
     -
     - 57,485 (344 diodes)
   * - standard cell area, taps included
     - 616,243 um2
     - 633,223 um2

The remaining misses are long nets into the input registers of the noise
and state memories and out of the ``u_mat2`` capture registers, which the
detailed router lengthened beyond what repair on the global routes saw::

    load_slew34939/A                      0.750    3.690   -2.940 (VIOLATED)
    u_state_ram/hold47023/A               0.750    3.016   -2.266 (VIOLATED)
    u_state_ram/din0_q[24]$_DFFE_PP_/D    0.750    2.506   -1.756 (VIOLATED)

The one setup miss is ``u_mat2/rdata0_q[20]`` to ``u_mem_host``, 22 cells.
No repair runs on the extracted design yet.

Stage margins and RC correlation
--------------------------------

The stage check holds each clock's worst func setup slack at ss to its
margin. On full-route-3::

    FAIL place core_clk: worst setup slack -0.194 ns, margin 10% of 12.50 ns = 1.250 ns
    PASS cts core_clk: worst setup slack 1.047 ns, margin 6% of 12.50 ns = 0.750 ns
    FAIL grt core_clk: worst setup slack -0.558 ns, margin 3% of 12.50 ns = 0.375 ns

The fabric clock keeps its margin at every stage. At placement the worst
paths are the engine's function unit and multiplier stages, which repair
does not bring to 1.25 ns with ideal clocks. After the tree they gain about
1.2 ns, so the placement margin is missed by the design, not by the tree.
At global routing the worst paths start at the ``u_mat2`` capture registers,
whose read data cross the die to the projection and the host stage. The
check was seen to fail on the placement of full-place-3 and on a run
folder without timing, and to fail when a stage's report is missing.

The correlation compares the arrival at the 1,000 worst setup endpoints of
the extracted finished design (func, ss, maximum rules) with the layer
table's estimate of the same endpoints on the saved global routes:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - run
     - within 8%
     - mean error
     - worst
   * - full-route-2
     - 99.9%
     - +2.55%
     - +10.83%
   * - full-route-3
     - 100.0%
     - +1.72%
     - +7.33%

The table passes (at least 95% within 8%, mean within 3%), so the layer RC
table is left as it is. Its estimates read long, not short as the
technology section expected, because the global routes' detours are larger
than the table's underestimate of the maximum rules. The check was seen to
fail with a table whose capacitances were all set to 0.05 fF/um (0.0%
within 8%, mean -17.25%).

Not run
-------

Sign-off itself was not run on these layouts, nor KLayout's DRC and LVS on
the GDS. The flow's own limit report at ss and ff lists no macro pin, so
every SRAM read net is within its load limit and every address pin within
the design-wide transition limit at those corners. The figures rest on the
SRAMs' typical-only models and are estimates.

Clock slew at the typical corner
--------------------------------

Read on full-route-3 with nominal extraction, four SRAM clock pins broke
the 150 ps limit, all in the blocked north-west:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - pin
     - slew at tt
   * - ``u_mat2/u_macro/clk0``
     - 207.0 ps
   * - ``u_mat1/u_macro/clk0``
     - 204.0 ps
   * - ``u_noise_ram/u_macro/clk0``
     - 197.4 ps
   * - ``u_state_ram/u_macro/clk0``
     - 188.6 ps
   * - the other five ``clk0`` and the state memory's ``clk1``
     - 69.4 to 87.1 ps

So did 120 register clock pins, the worst at
``u_noise_ram/din0_q[31]`` with 637 ps. The tree builder puts each leaf at
the middle of its sinks, which in a channel lies under a blockage, and
legalization moved the leaves out of the channels, far from their
registers. A clock buffer that drives only one fence's registers and macro
now joins that fence (commit 8077f21).

Clock leaves and repair chains in the fences
--------------------------------------------

With the clock leaves in their fences (full-route-4, commit 8077f21) every
SRAM clock pin came to 50 to 62 ps at the typical corner, and only 8
register clock pins stayed over 150 ps (the worst 300 ps, at a ``u_mat2``
capture register). Slew misses fell to 196 at ss and 3 at ff. The worst
setup path, however, became a read net of the noise memory::

    u_noise_ram/u_macro/dout0[6] -> u_noise_ram/rdata0_q[6]$_DFF_P_/D   -2.906 ns, 19 cells

Repair on the global routes had strung 17 load buffers onto it. The fence
rule took in repeaters only three deep, so the later ones stayed outside,
and legalization put one of them at (927, 471), 480 um south of its pin,
below the state memory. Every repeater chain on a macro net now joins the
fence however long it is (commit 4db9f1c).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - full-route-3
     - full-route-4
   * - func worst setup slack, ss (TNS)
     - -0.082 (-0.082) ns
     - -2.906 (-19.647) ns
   * - worst hold slack, ff
     - 0.062 ns
     - 0.106 ns
   * - slew and load misses, ss / ff
     - 361 / 35
     - 196 / 3
   * - worst SRAM clock pin slew, tt
     - 207.0 ps
     - 62.2 ps
   * - register clock pins over 150 ps, tt
     - 120
     - 8
   * - stage slack, place / cts / grt
     - -0.194 / 1.047 / -0.558 ns
     - -0.357 / 0.893 / -3.563 ns
   * - RC correlation, within 8% / mean
     - 100.0% / +1.72%
     - 99.8% / +2.21%

The chains in their fences (full-route-5, commit 4db9f1c) removed the read
chain and most of the long nets: 59 slew misses at ss and none at ff, every
SRAM clock pin at 53 to 57 ps at the typical corner, 4 register clock pins
over 150 ps (the worst 221 ps, ``u_state_ram/addr0_q[4]``), and detailed
routing took 2 minutes. Setup got worse, in the paths from the host stage
and the engine into the enables of the noise memory's input registers::

    u_mem_host/addr_q[6]$_DFFE_PN0P_/Q -> u_noise_ram/din0_q[20]$_DFFE_PP_/DE   -1.991 ns, 42 cells
    u_engine/slot[1]$_DFF_PN0_/Q -> u_noise_ram/din0_q[15]$_DFFE_PP_/DE          -1.769 ns, 40 cells

These enables fan out to the 32 input registers in the channel between the
noise and state memories, which the logic now reaches only through the
channel mouths. The enable tree's buffers drive only fence members, so
the link rule takes them into the fence, which may leave the long wire
ahead of them unbuffered. That was not checked and the miss is open. Two
fixes would serve: keep buffers whose driver lies outside out of the link
rule, or give the input registers their enable from a register inside the
fence, which is a change to the memory wrapper. No repair runs on the
extracted design yet.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - full-route-4
     - full-route-5
   * - func worst setup slack, ss (TNS)
     - -2.906 (-19.647) ns
     - -1.991 (-34.016) ns
   * - worst hold slack, ff
     - 0.106 ns
     - 0.129 ns
   * - slew and load misses, ss / ff
     - 196 / 3
     - 59 / 0
   * - worst SRAM clock pin slew, tt
     - 62.2 ps
     - 57.3 ps
   * - register clock pins over 150 ps, tt
     - 8
     - 4
   * - stage slack, place / cts / grt
     - -0.357 / 0.893 / -3.563 ns
     - -0.079 / 1.237 / -2.968 ns
   * - RC correlation, within 8% / mean
     - 99.8% / +2.21%
     - 97.5% / +2.09%
   * - instances without taps and fill
     - 57,757
     - 56,127 (138 diodes)

The layout in ``build/flow/final/`` and the views in ``build/views/`` are
those of full-route-5. The floorplan check passes 19 of 20 items on every
routed run. It fails ``unit_placement``, because the configuration
registers' centroid lies north of the die's middle (y = 832 um), away from
the pin row.
