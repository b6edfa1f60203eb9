================
Integration runs
================

The floorplan items, the placement repair, the tree hook and the ECO were
each developed in a private copy of the flow, so every combination that
landed on main was taken through the whole flow again as an integration run
(int1 to int6). Each run starts from the synthesized netlist of signoff-5
and a clean export of the commit named.

=====  =========  =======  ========================================  ==================================================
run    commit     threads  reached                                   figures
=====  =========  =======  ========================================  ==================================================
int1   d05a1a7    4        global route failed (GRT-0232)            681 nets across the state memory's south-west
                                                                     corner against 569 tracks; 10,107 tracks over
int2   9574c4a    4        global route                              int3 with the tap script before the row cut;
                                                                     3,822 tracks over
int3   9574c4a    4        finished, clocks and electrical           setup -1.570 ns at ss (flow extraction); margins
                                                                     -0.174, +1.144, -2.643 ns; 26 slew misses at ss;
                                                                     port skew met
int4   47ee526    4        finished, clocks and electrical           setup +0.726 ns; margins -0.688, -0.820, +0.780
                                                                     ns; 13 slew misses at ss, no load miss; port
                                                                     skew 0.741 ns at ``u_est_out/est_frame_done``
int5   e10ffce    4        ECO stopped twice                         a route-stage antenna diode in a tie cell's gap
                                                                     (DPL-0011), then a resized inverter over a locked
                                                                     capture register (DPL-0005)
int6   c62dc12    8        finished, clocks, electrical, timing      the ECO of 4c85cd4; margins +1.453, +1.268,
                                                                     -0.124 ns; sign-off setup +0.481 ns, hold
                                                                     +0.090 ns; 77 slew misses at ss, 13 at tt, none
                                                                     at ff, no load miss; port skew 0.693 ns
=====  =========  =======  ========================================  ==================================================

Margins are the worst func setup slack at ss after placement, the tree and
global route, against 1.25, 0.75 and 0.375 ns. Overflow is the global
router's final count.

int1 failed where full-grt-5 failed: the state memory's south-west corner,
below its port 1 edge and east of bank A's control strip, is where the nets
of bank A turn east under the centre column. Without the placement repair
of 9574c4a the tree hook of d6b7c94 put 28 clock buffers into the band
below that corner (9 in signoff-5), and the router found no way through.
The same sources with the placement repair (int3) routed, so the corner is
a narrow margin rather than a wall, and every later run was watched there.

int3 and int4 differ in the tree hook's version (d6b7c94 against f79b012),
the capture register locks and the configuration registers' region, and the
setup at global route swung from -2.643 to +0.780 ns between them. int5 stopped in the ECO on two placement checks that
the new fence locks and the route stage's antenna diodes brought about.
The ECO now moves a diode out of a tie cell's gap and frees a resized cell
that a fence had locked (c62dc12, 4c85cd4), and int6 took the ECO through.

int6 is the first run at the flow's own 8 threads with every change in. It
meets the placement and tree margins for the first time, and it has no load
miss. It is worse than signoff-5 in three figures: the global route margin
(-0.124 ns, at the ``u_mat2`` input register enables from ``u_mem_host``),
the port skew (0.693 ns, seven registers below the engine clock gate, whose
output net runs 440 um and 870 um to its two root buffers and reaches them at
0.99 ns of slew), and the slew misses at ss (77, of which about 45 are on the
scan enable tree and 16 on the noise memory's input register enable net).
The runs at 4 threads on nearby sources gave 13 to 28 slew misses at ss
(items-8, int4, trees-12) and port skews from 0.096 ns (trees-12) to 0.741 ns
(int4), so these figures move by large steps with the thread count and with
small changes upstream, as runs/scan-enable-paths.rst also found for setup.
