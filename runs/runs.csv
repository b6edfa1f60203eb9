run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,notes
host-place-1,7c9874c,place,1.371,0.000,0.142,,,69897,,first top (host path and macros); func at ss; worst path from a west capture register to scan_out[0]
host-place-2,95b5b7d,place,1.841,0.000,0.060,,,67943,4998,chains end near their pins; floorplan check 15 of 15 and 5 of 5 cases caught
em4-place-1,8458ee2,place,-0.303,-0.583,0.146,,,679820,64732,full top 9e2dcc3 with the engine revision then in progress; ENGINE_MULTIPLIERS 4; 52877 synthesized cells; start utilization 41.9%
em5-place-1,8458ee2,place,-0.182,-0.549,0.166,,,722589,69432,as em4-place-1 with ENGINE_MULTIPLIERS 5; 57101 synthesized cells; start utilization 44.7% over the 44% target
em4-cts-1,6e5fe37,cts,1.093,0.000,0.120,,,,,em4-place-1 netlist; core_clk latency 3.07 to 3.24 ns and 173 ps skew by the tree builder; func at ss with propagated clocks
em4-place-2,12cf9dc,place,-0.124,-0.551,0.082,,,674353,64377,clean export of the commit; ENGINE_MULTIPLIERS 4; 53389 synthesized cells; start utilization 42.0%; floorplan check 17 of 17
em5-place-2,12cf9dc,place,-0.193,-0.649,0.059,,,720670,68920,clean export of the commit; ENGINE_MULTIPLIERS 5; 57615 synthesized cells; start utilization 45.0% over the 44% target
em4-cts-2,12cf9dc,cts,1.143,0.000,0.137,,,,,em4-place-2 database; core_clk latency 3.34 to 3.50 ns and 158 ps skew by the tree builder; func at ss with propagated clocks
full-place-3,7b35c8e,place,-0.391,-7.280,0.008,,,543631,,revised engine; 37756 synthesized cells; start utilization 32.5% on the smallest 2:1 die; the flow's repair after placement aimed at zero slack
full-cts-3,7b35c8e,cts,0.887,0.000,0.139,,,,,full-place-3 database; core_clk latency 3.13 to 3.31 ns and 175 ps skew; func at ss with propagated clocks
full-grt-1,e98fe2e,grt,,,,16388,,,,38653 synthesized cells; address buffers; failed in global routing at the west mouth of the noise and state channel (543%)
full-place-4,7654ffa,place,,,,,,,,failed legalization: 251 taps under the new hard mouth blockages
full-grt-2,8f7f30d,grt,,,,12928,,,,failed in global routing: 715 nets across the top macros' lower edge against 503 tracks
full-grt-3,05e9071,grt,,,,8265,,,,failed in global routing: 469 nets out of the west stack against 359 tracks
full-grt-4,77ef835,grt,,,,5778,,,,failed in global routing: 680 nets out of the control strip beside the state memory against 452 tracks
full-route-1,47fa721,finish,,,,0,0,,,first routed GDS; the route stage routed globally again at the floorplan's zero margin; extracted timing not measured (the report read no wires)
full-route-2,9de34df,finish,-0.150,-0.150,-0.110,0,0,616243,,flow of 9de34df on the synthesis of 47fa721; extracted ss/ff; 699 slew and load misses at ss on hold buffers outside the channel fences; stage margins: place 0.137 and grt -12.927 fail; RC correlation 99.9% within 8% and +2.55% mean
signoff-1,47fa721,signoff,-2.429,-22.540,0.129,0,0,592139,54514,whole sign-off on full-route-1 with the sources of b6987ac; fails placement (taps) drc and lvs (fill layers) lvs (VPWR opens) slack clocks electrical record; IR 0.48%; power 166.0 mW (estimate)
full-route-3,e9fd986,finish,-0.082,-0.082,0.062,0,0,633223,57485,extracted ss/ff; 361 slew misses at ss and 35 at ff on long nets near the noise and state memories; stage margins place -0.194 and grt -0.558 fail; RC correlation 100% within 8% and +1.72% mean; floorplan check 19 of 20 (u_cfg_regs north of the middle); 14 min floorplan to GDS
full-route-4,8077f21,finish,-2.906,-19.647,0.106,0,0,632263,57757,clock leaves join their fences: every SRAM clk0 50 to 62 ps at tt (was up to 207) and 8 register clock pins over 150 ps (was 120); a 17-buffer repair chain on a noise memory read net left its fence (-2.906 ns); 196 slew misses at ss and 3 at ff; margins place -0.357 and grt -3.563 fail; RC correlation 99.8% and +2.21%
full-route-5,4db9f1c,finish,-1.991,-34.016,0.129,0,0,621887,56127,repeater chains join their fences; every SRAM clk0 53 to 57 ps at tt and 4 register clock pins over 150 ps (worst 221); 59 slew misses at ss and none at ff; worst setup into the noise memory's input register enables (42 cells); margins place -0.079 and grt -2.968 fail; RC correlation 97.5% and +2.09%; detailed route 2 min; 7 min floorplan to GDS
signoff-2,e9fd986,signoff,-0.003,-0.003,0.056,0,0,614368,57476,whole sign-off with --record on full-route-3 with the sources of c11c969; fails placement (taps) drc and lvs (fill layers) lvs (VPWR opens) slack (1 endpoint) clocks (768.6 ps at tt) electrical (508 slew and 18 load at ss); IR 0.48%; power 167.8 mW (estimate)
full-grt-5,b181f3a,grt,,,,19205,,,,taps in every row stretch and the clock-net fence rule; with the configuration registers' inclusive region global routing failed: 646 nets across the state memory's south edge against 572 tracks
full-route-6,2c8450c,route,0.860,0.000,0.135,3530,0,,,the flow of b181f3a without the region; extracted ss/ff before any ECO; 166 slew and load misses at ss and 3 at ff; 14 register and gate clock pins over 150 ps at tt (worst 204); routed in 2 min
eco-1,3240623,finish,-2.130,-41.743,0.135,0,0,,,trial script between 3240623 and fd2555e; ECO on the full-route-6 database by repair_design (20% margins) and repair_timing against both corners' SPEF; a 12-buffer chain on the u_mat2 input register enables; 222 slew and load misses at ss and 8 at ff
eco-2,fd2555e,finish,0.553,0.000,0.099,0,0,,,"trial script before fd2555e (no split; leaves that reach tree buffers left alone); ECO on the full-route-6 database: clock leaves moved, drivers of misses resized in place, hold repaired; 27 slew and load misses at ss and 4 at ff; 5 probe FIFO clock gate pins at 205 ps at tt; tap check passes"
eco-3,fd2555e,finish,0.562,0.000,0.104,0,0,,,trial script before fd2555e: as eco-2 and a buf_16 on every miss without a larger driver size; 61 slew and load misses at ss and 3 at ff (buffers half way along strong drivers' nets left the line)
signoff-3,bc29423,signoff,0.381,0.000,0.100,0,0,609611,,make signoff from a clean clone (flow of fd2555e); fails drc and lvs (fill layers) and clocks (port skew 0.538 ns at one register); open electrical (161 slew and 7 load misses at ss); taps and VPWR pass; power 160.3 mW and IR 0.43% (estimates); own checks: placement margin -0.068 ns and unit_placement fail
eco-4,308a6e7,finish,0.668,0.000,0.092,0,0,,,"the two-pass ECO on the full-route-6 database: 23 clock leaves and 2 scan enable leaves moved, then 33 drivers resized and 3 delay cell nets split on the new extraction; no hold repair needed (+0.091 ns); 26 slew and load misses at ss and 1 at ff"
full-route-7,414148d,finish,-0.648,-3.509,0.075,0,0,,,"scan enable tree with trunk, mid and top levels built before placement (26 trunks, 6 mids, 2 tops); placement moved and setup at the route stage fell to -0.659 ns; after the two-pass ECO -0.648 ns at ss and 104 slew and load misses at ss by the flow's report; not signed off"
signoff-4,2335457,signoff,0.895,0.000,0.086,0,0,604621,,"make signoff in one call from a clean clone (flow of 308a6e7); SIGNOFF OPEN: 27 passed; open clocks (port skew 0.505 ns at one register) and electrical (147 slew and 1 load misses at ss, 1 and 1 at ff); DRC and LVS pass; power 160.2 mW and IR 0.43% (estimates); own checks: placement margin -0.068 ns fails, unit_placement open"
full-route-8,c54d420,finish,0.379,0.000,0.097,0,0,,,"scan enable mid and top levels added after the clock tree (3 mids, 2 tops); 18 scan enable leaves moved by the ECO; signoff --only clocks,electrical on its layout: 71 slew and 1 load misses at ss, 7 and 1 at tt, none at ff; port skew 0.507 ns at u_mat2/rdata0_q[3]"
signoff-5,98caae1,signoff,0.682,0.000,0.093,0,0,596585,,"make signoff in one call from a clean clone (flow of c54d420); SIGNOFF OPEN: 27 passed; open clocks (port skew 0.507 ns at one register) and electrical (71 slew and 1 load misses at ss, 7 and 1 at tt, none at ff); DRC and LVS pass; power 159.6 mW and IR 0.43% (estimates); own checks: margins after placement (-0.068 ns) and global route (+0.228 ns) fail, unit_placement open, floorplan, place, RC (100%, +2.06%), scan and unknown-output checks pass"
views-1,465968e,views,,,,,,,,first make views on the signoff-5 finished database; corner views written then the mode script stopped on a return outside a proc; no figures used
views-2,d873c18,views,,,,,,,,make check-views on the signoff-5 finished database (2 threads); abstract equal to the DEF (214 met4 pins; 50 VPWR and 51 VGND met5 strap pins; met1 to met4 blocked; 102 met5 bands); Liberty against flat timing worst setup/hold/latest/earliest output 0.046/0.001/0.174/0.112% ss 0.140/0.007/0.096/0.140% tt 0.102/0.000/0.122/0.089% ff; nine doctored cases caught; core_rst_n and fabric_rst_n bounded arcs not compared
views-3,c603248,views,,,,,,,,views-2 repeated from the committed files with identical figures; pin table reproduced; with the layout tool replaced by /bin/false the check fails
outline-1,465968e,grt,0.228,0.000,0.038,3034,,593579,,first arrangement (2810 x 1405 um) to global route in the outline copy with 4 threads; placement -0.068 ns; 5997 tracks over after the stage's repairs; signoff-5 figures again
outline-2a,b9ce6a0,place,-0.289,-2.869,,9852,,,,paired side stacks on 2686 x 1343 um without top_rows_fenced; global route stopped after its first repair (18195 tracks over; 396 nets against 194 tracks round the noise memory)
outline-2b,b9ce6a0,place,0.049,0.000,0.146,11800,,,,paired side stacks with the top rows fenced; global route failed with congestion (339 nets against 248 tracks out of bank A; 641 gcell edges short of tracks)
outline-3a,b9ce6a0,grt,-2.132,-176.437,0.114,9507,,590895,,state memory in the logic below a 60 um band on 2686 x 1343 um; routes globally; placement -0.265 ns; engine multipliers split across the band
outline-3b,658af2e,grt,-2.671,-3.664,-0.098,8379,,594674,,state memory against the noise memory's strip; routes globally (9764 tracks over after repairs; 38 gcell edges short); placement -0.202 ns; two SRAM read nets at -2.671 and -0.944 ns; other paths within -0.027 ns
scan-paths-4,308a6e7,finish,0.678,0.000,,,,,,the flow of signoff-4 again with 2 threads from the same netlist; worst func ss path in the function unit's CORDIC steps; lane multipliers and MACs over +1.13 ns
scan-paths-5,98caae1,finish,0.379,0.000,,,,,,"the flow of signoff-5 again with 2 threads; same placed DEF as scan-paths-4; the tree stage's scan enable levels change repair and legalization; CORDIC +0.379 ns, lane multipliers +0.470 ns, MAC 3 +0.575 ns"
margins-1,465968e,grt,0.228,0.000,0.038,95,,,,flow of 465968e repeated at 4 threads; place -0.068 and tree +0.848 ns as in signoff-5
margins-2,465968e,grt,-2.596,-33.602,0.119,625,,,,trial: placement repair on the ends within reach; place +1.486 tree +0.816; u_mat2 read paths through stray fence repeaters
margins-3,9574c4a,grt,-0.524,-0.524,0.094,182,,,,trial on 465968e sources: option and stray fence repeaters released; place +1.401 tree +0.987; one noise memory enable under 0
margins-4,465968e,grt,-4.890,-38.735,0.115,1389,,,,trial: option on every repair; place +1.031 tree +1.056
margins-5,465968e,grt,-0.524,-0.524,0.094,182,,,,trial: margins-3 with the option at global route too; no change
margins-7,9574c4a,grt,-0.192,-0.192,0.074,900,,,,option and release on 9574c4a sources; place +1.087 (lane multipliers) tree +1.002
margins-8,f79b012,grt,-3.426,-30.231,0.100,1114,,,,release without the option; place -0.174 tree +0.911; memory enables from u_engine/slot worst
margins-10,f79b012,grt,-1.882,-23.804,0.120,334,,,,f79b012 as it stands at 4 threads; place -0.379 tree +0.472
margins-11,f79b012,finish,0.266,0.000,0.105,648,0,,,f79b012 with place_repair.tcl of 5c11244 and the repair option; place +1.087 tree +0.819 grt +0.045; RC check 100% within 8% mean -0.24%
items-0,465968e,grt,0.327,0.000,0.322,3291,,,,flow as it stood at 2 threads; early tapped_rows 10.443%; 210 slew misses after global routing (estimate; SRAM pin limits left out)
items-1,465968e,place,,,,,,,,trial: inclusive region of two boxes for u_cfg_regs; legalization at placement failed (DPL-0036)
items-2,465968e,cts,,,,,,,,trial: rows cut before the taps (core inset 19.32 um) and a 545 by 672 um region; legalization after the tree failed (DPL-0036 478 sites short)
items-3,465968e,grt,-1.918,-34.709,0.423,1388,,,,trial: rows cut after the taps; gp-only region; clock buffers moved into strips; tapped_rows 0.378%; 371 slew misses after global routing
items-4,d6b7c94,grt,-1.868,-14.338,0.044,1682,,,,trial: repeaters with outside loads kept out of fences; floorplan check 20 of 20; detailed route stopped with 523 violations near the state memory's south-west corner
items-5,d6b7c94,grt,,,,9610,,,,trial: buf_8 at strip ends on 106 long fence nets; global routing failed (644 nets against 573 tracks)
items-6,f79b012,grt,-0.168,-0.168,0.494,1892,,,,trial: fence repeaters moved into their strips; 260 slew misses after global routing; route-stage electrical 249 slew and 0 load misses at ss; ECO stopped on DPL-0011 padding of 3 route-stage diodes
items-ctl-1,f79b012,grt,-3.426,-30.231,0.480,2790,,,,reference with no other change; u_cfg_regs at (1814 736); 39 slew misses after global routing; 1114 overflow after the stage's repairs
items-7,f79b012,grt,-0.432,-7.245,0.504,1774,,,,region only: unit_placement passes; macro_input_buffers fails (13.18 um); 43 slew misses after global routing
items-8,47ee526,finish,0.731,0.000,0.133,918,0,,,as committed; wns and hold from the flow's extraction before the ECO; grt setup +0.780; floorplan check 20 of 20; tapped_rows 0.378%; signoff electrical after ECO 13 slew and 0 load misses at ss and none at tt or ff; before ECO 108 slew and 0 load misses at ss against 226 and 5 on signoff-5's route stage
trees-1,465968e,cts,,,,,,,,signoff-5 flow at the tree stage: trunk nets up to 0.575 ns at ss on the placement estimate (0.32 ns before the fence rule)
trees-2,465968e,route,,,,,,,,first tree repair (all tree nets to 0.30 ns; copies for equal shares of loads); stopped in the ECO; a trunk copy with one leaf 480 um away extracted at 1.10 ns
trees-3,465968e,cts,0.671,0.000,0.050,,,,,fences opened to the tree builder; builder skew 317 to 575 ps; setup after the tree under its 0.75 ns margin
trees-4,d6b7c94,route,-3.904,-116.693,0.129,,,,,trunks held out of fences and scan leaves taken in; extracted before the ECO (stopped); noise memory input register enables
trees-5,f79b012,grt,0.433,0.000,,,,,,no copies at the fences; signoff-5 placement; func ss at global route
trees-6,f79b012,grt,,,,,,,,copies for each fence's loads: global routing failed on congestion (channel row y 900-1000 um)
trees-7,f79b012,grt,,,,,,,,copies for trunk nets at fences only: legalization failed in global routing
trees-8,f79b012,finish,-2.151,-13.940,0.090,,,,,placement of 9574c4a; scan tree repaired at all levels; signoff clocks and electrical: 14 slew misses at ss none on a tree; 1 at tt; no load miss; port skew 0.178 ns; clock pin slew 140 ps at tt
trees-9,f79b012,finish,-0.517,-4.732,0.080,,,,,uncommitted variant (clock nets and scan root/tops/mids only); 32 slew misses at ss; clock pin slew 173 ps at tt fails; port skew 0.172 ns
trees-10,f79b012,finish,0.437,0.000,0.105,,,,,tree hook of 465968e on the placement of 9574c4a (reference); not signed off
trees-11,f79b012,finish,-0.522,-4.782,,,,,,trees-9 with the ECO at 0.64 ns; sign-off stopped unfinished
trees-12,5c5f178,finish,0.439,0.000,0.105,,,,,tree hook of 3278f1a (no cell changed on this placement) and ECO at 0.64 ns; signoff clocks and electrical: clocks pass (port skew 0.096 ns; clock pin slew 135 ps at tt); 28 slew misses at ss (13 on the scan enable mid net; none on a clock tree); 4 at tt; no load miss
trees-13,5c5f178,finish,-1.365,-53.455,0.091,,,,,trees-12 with a scan enable mid for every 6 trunks (uncommitted); 10 slew misses at ss none on a mid; setup lost
int1,d05a1a7,grt,,,,10107,,,,integration at 4 threads; global routing failed (GRT-0232): 681 nets across the state memory south-west corner against 569 tracks; 28 clock buffers in the band below it
int2,9574c4a,grt,,,,3822,,,,int3 with the tap script before the row cut; routes globally
int3,9574c4a,finish,-1.570,-26.088,,2547,,,,integration at 4 threads; margins -0.174 +1.144 -2.643 ns; 26 slew misses at ss; port skew met; first tree hook version
int4,47ee526,finish,0.726,0.000,,918,,,,integration at 4 threads; margins -0.688 -0.820 +0.780 ns; 13 slew misses at ss and no load miss; port skew 0.741 ns at u_est_out/est_frame_done
int5,e10ffce,route,,,,,,,,integration at 4 threads; the ECO stopped on a route-stage diode in a tie cell gap (DPL-0011) and then on a resized inverter over a locked capture register (DPL-0005); fixed in c62dc12 and 4c85cd4
int6,c62dc12,finish,0.481,0.000,0.090,1271,,,,integration at 8 threads with the ECO of 4c85cd4; sign-off timing pass; margins +1.453 +1.268 -0.124 ns; 77 slew misses at ss 13 at tt none at ff; no load miss; port skew 0.693 ns below the engine clock gate
signoff-6,d34f343,signoff,0.481,0.000,0.090,1271,0,676345,,"release run of 1.0: make signoff in one call from a clean clone of d34f343 (same layout as int6); SIGNOFF FAIL: 25 passed; failed placement (5 tie cells in the region placement check); open clocks (port skew 0.693 ns), electrical (77 slew misses at ss, 13 at tt, no load miss), goals (die area); DRC, LVS, antenna pass; IR 0.44% and power 160.7 mW (estimates); own checks: margins place +1.453 tree +1.268 grt -0.124 ns (grt fails); RC 100% within 8% mean +2.02%; floorplan 20 of 20"
signoff-6-release,d34f343,signoff,0.481,0.000,0.090,,0,676345,,release bars (signoff run --release) on the layout of signoff-6; SIGNOFF FAIL: 26 passed; failed placement clocks electrical goals
closure-1,0ffc79c,route,,,,,,,,"one-site rows in the tap step, clock gates moved to their registers; the ECO's detailed routing did not close in 35 minutes near the state memory's south-west corner; stopped"
closure-2,785c5a9,finish,0.483,0.000,,,,,,"on the route of closure-1 at 4 threads with the ECO on its way to 785c5a9; placement still fails (the power grid removed the added rows); 40 slew misses at ss 4 at tt; 1 load miss; port skew 0.655 ns; margins +1.453 +1.093 +0.012 ns"
closure-3,785c5a9,finish,0.403,0.000,0.048,,,592750,,"rows after the power grid; placement check passes; 20 slew misses at ss 1 at tt; 1 load miss (36 fF); port skew 0.625 ns; margins +1.075 +0.511 +0.389 ns; early sign-off passes"
closure-4,26c54ca,eco,,,,,,,,"on the route of closure-3 with the ECO on its way to 26c54ca; repeaters legalized up to 1254 um away; stopped"
closure-5,303173a,finish,0.406,0.000,0.049,,,,,"on the route of closure-3 with the ECO of 303173a less the resizing of late leaves; 17 slew misses at ss 2 at tt; 1 load miss (31.7 fF)"
closure-6,303173a,finish,0.391,0.000,0.048,,,,,"whole flow; 20 slew misses at ss 2 at tt; 1 load miss (31.7 fF); port skew 0.623 ns; margins +1.075 +0.511 +0.389 ns"
closure-7,6f4f192,finish,0.371,0.000,,,,,,"on the route of closure-6; leaves hung one level up broke hold and its repair changed 869 cells; 38 slew misses at ss 17 at tt 8 at ff; 7 load misses; not kept"
closure-8,b9991e6,finish,0.391,0.000,0.049,,,,,"on the route of closure-6; 6 slew misses at ss none at tt or ff; 1 load miss (30.85 fF); port skew 0.615 ns; placement passes; margins +1.075 +0.511 +0.389 ns"
signoff-7a,ab83f48,signoff,,,,,,,,"first start of the closing run; stopped after the grid check failed on three filler cells on the one-site rows of the empty row levels (cut off from both supplies); electrical and clocks as closure-8"
signoff-7,f961166,signoff,0.558,0.000,0.076,,0,592886,,"closing run: make signoff in one call from a clean clone of f961166 (the layout of closure-8 but three filler cells); SIGNOFF OPEN: 26 passed; open clocks (port skew 0.615 ns), electrical (6 slew misses at ss, 1 load miss 30.85 fF), goals (die area); placement, grid, DRC, LVS, antenna pass; IR 0.44% and power 159.5 mW (estimates); own checks: margins place +1.075 tree +0.511 grt +0.389 ns (place and tree fail); RC 100% within 8% mean +0.99%; floorplan 20 of 20"
closure-9,f961166,eco,,,,,,,,"after the closing run: f961166 with a second ECO repair pass (scratch copy, not committed); the second pass's legalization check failed on seven repeaters of the first pass that the fence rule took into a macro's fence; stopped"
closure-10,ca211d4,finish,,,,,,595490,,"RTL: cfg_regs counts choose among stepped values; margins place +1.244 (6 ps short) tree +1.065 grt +0.805 ns; port skew 0.216 ns; 2 slew misses at ss (copies of scan_en_trunk_19); no load miss"
closure-11,5eec268,finish,0.685,0.000,0.113,,,595480,,"on the route of closure-10, 6 threads; chain segments over 1.25 steps split; no slew or load miss at any corner; port skew 0.216 ns"
closure-12,eaf6cf0,finish,0.539,0.000,0.127,,,602670,,"setup repair after placement spends more area on slack; margins +1.375 +1.211 +0.453 ns all met; port skew 0.266 ns; 5 slew misses at ss on scan enable leaves"
closure-13,3e89b44,finish,0.540,0.000,0.127,,,602710,,"on the route of closure-12; scan enable copies with no free stretch near their part stand beside their buffer; no slew or load miss; port skew 0.271 ns; placement passes"
signoff-8,a4735b6,signoff,0.795,0.000,0.125,,0,602708,,"closing run: make signoff in one call from a clean clone of a4735b6 (the layout of closure-13); SIGNOFF OPEN: 28 passed; open goals (die area) only; clocks (port skew 0.271 ns), electrical (no miss), placement, grid, DRC, LVS, antenna pass; IR 0.44% and power 159.9 mW (estimates); own checks all pass: margins place +1.375 tree +1.211 grt +0.453 ns; RC 100% within 8% mean +2.01%; floorplan 20 of 20; views 21 of 21"
signoff-8-release,a4735b6,signoff,0.795,0.000,0.125,,0,602708,,release bars (signoff run --release) on the layout of signoff-8; SIGNOFF FAIL: 29 passed; failed goals (die area) only
outline-4a,124e701,place,-1.076,-31.668,0.586,,,,,"turned arrangement (five turned 512x32 on the south edge) on 2686 x 1343 um with the first arrangement's 30 um fences, 8 threads; global placement at 70.1%; repair left 2932 slew, load and fanout misses for want of free sites; stopped in the tree stage"
outline-4b,124e701,place,,,,,,,,"as outline-4a with fences of four rows on every edge; global placement at 59.1%; legalization failed (2135 um2 of fence cells without a place in the upright fences)"
outline-4c,124e701,place,0.879,0.000,0.585,69873,,,,"as committed (fences four rows across, 20 um along upright edges), 6 threads; global placement at 61.4%; start utilization 44.6%; worst paths in the engine multipliers; global route failed: 69873 tracks over, 19.1% of the die over 100%, nearly all in the 187 um strip and gap 3"
outline-4d,124e701,place,,,,,,,,"as outline-4c with the engine steered west of 1449 um for global placement (64.7% in its region); output unit pulled to x = 2077 um from its pins; repair after placement ended at -19.87 ns; stopped before the tree"
skew-0,124e701,grt,0.453,0.000,0.141,,,,,"unchanged flow in a private copy, 4 threads; tree +1.211 and grt as signoff-8"
skew-1,124e701,grt,0.305,0.000,0.114,,,,,"tree hook variant, not committed: port registers moved ahead of setup repair (aim 0.2 ns); u_mat2/addr0_q[7] +0.321 to +0.255 ns at the end of the tree stage; grt margin fails"
skew-2,124e701,grt,0.103,0.000,0.121,,,,,"variant, not committed: moves between setup and hold repair; addr0_q[7] +0.262 ns; grt margin fails"
skew-3,124e701,grt,0.350,0.000,0.137,,,,,"variant, not committed: moves ahead of repair and again after legalization; addr0_q[7] +0.200 ns; grt margin fails; routed layout 2 shorts (u_mat2 tie-offs), ECO stopped at extraction"
skew-4,124e701,grt,0.732,0.000,0.141,,,,,"variant as CTS_PORT_SKEW_AIM = 0.2 of 0de1ab4: moves after legalization; addr0_q[7] +0.319 to +0.205 ns; routed layout 2 shorts near u_mat2, ECO stopped at extraction"
skew-5,0de1ab4,grt,0.453,0.000,0.141,,,,,"tree stage reports port skew only; tree and grt DEFs identical to skew-0"
skew-6,124e701,grt,0.305,0.000,0.114,,,,,"skew-1 taken to routing (same tree and grt DEFs); 3 shorts, data nets into u_mat2 input registers routed round the macro; ECO stopped"
skew-7,eb27738,grt,0.453,0.000,0.141,,,,,"flow with the moves off: DEFs identical to skew-0"
skew-8,eb27738,cts,1.211,0.000,0.126,,,,,"flow with CTS_PORT_SKEW_AIM=0.2 (cts stamp removed): tree DEF identical to skew-4; the moves were taken out at 05f0fb3"
signoff-9,331a67d,signoff,0.795,0.000,0.125,,0,602708,,"make signoff from a clean clone of 331a67d (turned arrangement's scripts added, first arrangement unchanged): finished DEF identical to signoff-8's; SIGNOFF OPEN: 28 passed; open goals (die area) only; every figure as signoff-8; own checks all pass"
signoff-10,dd72aa5,signoff,0.795,0.000,0.125,,0,602708,,"closing run: make signoff from a clean clone of dd72aa5 (tree stage reports the port registers): finished DEF identical to signoff-8's; SIGNOFF OPEN: 28 passed; open goals (die area) only; every figure as signoff-8; own checks all pass; u_mat2/addr0_q[7] +0.319 ns at the end of the tree stage"
power-0,dd72aa5,power,,,,,,,,"breakdown of signoff-10's layout (signoff-8's): 159.90 mW = 78.00 fixed + 21.61 macro Liberty + 60.29 logic; clock tree 17.38, value-chain first places 9.33; macro ports selected in 20-42% of the workload's cycles; planned gating fixes estimated at 34.84 mW (16.18 macro clocks, 18.66 logic), to about 125 mW; runs/power-0.rst"
macro1,703e721,route,,,,,0,,,"macro clocks and capture flops gated, engine of d745eab: power 140.21 mW on the route stage's DEF (macro 83.41 mW, from 99.61); ECO extraction stopped at a short into u_mat2; runs/clock-gating.rst"
gate1,703e721,route,,,,10075,1003,,,"29 load-slot gates, capture gates: core clock tree 1,730 buffers (884 in signoff-10), noise_ram capture flops +2.78 ns from the mean; detailed route stopped at 1,003 violations after seven iterations"
gate2,a738659,finish,-1.690,,,1138,0,,,"one load gate per value and gates joined to macro fences (uncommitted, later 74aa12d): power 125.89 mW; port skew spread 0.223 ns; 27 slew misses; probe FIFO in the south-east corner"
gate3,a738659,route,,,,,,,,"gate2 with the probe FIFO region: capture trees of about 40 buffers a macro; extraction stopped at a short into u_mat2 after routing"
gate4,ffb49f8,eco,,,,,4,,,"capture gates out, region in: tree 1,795 buffers, latency 2.97-3.36 ns; one short mended by routing again; the ECO's route kept four violations beside the state memory for over 20 minutes, stopped"
gate5,942bda0,finish,-0.228,,0.023,5800,0,,,"lane operand gates out: finish setup -0.228 ns (CORDIC, launch 0.71 ns after a gated capture); 45 slew misses at ss on ECO chains into u_mat2; grt margin -0.390 ns; clocks check passed"
gate6,942bda0,finish,-1.433,,,5919,0,,,"gate5 with the CORDIC gate out and -clone_clock_gates: no gate was copied (1,443 buffers); CORDIC -1.433 ns; stopped"
gate7,942bda0,finish,,,,5488,,,,"load places as enable flops, CORDIC gate out: tree 1,033 buffers, 276,626 um; a second flow wrote into the same build folder after a restart, so its figures are not used"
gate7e,62b6872,finish,0.007,,,,0,,,"gate7's routed database, ECO with setup repair: extracted setup -0.452 to +0.053 ns in the ECO, finish +0.007 ns; 26 slew misses at ss on ECO chains with no free stretch; place and grt margins missed; clocks check failed one item"
gate8,942bda0,grt,,,,,,,,"gate6 with -apply_ndr root_only: global route stopped, congestion too high"
eq5,74aa12d,synth,,,,,,,,"equivalence of the synthesized netlist with the lanes' operand gates: 76 product bits of lane 0 undecided in 900 s; with the synthesis stages as hints 4,866 points undecided"
eq6,74aa12d,synth,,,,,,,,"eq5 without the operand gates: equivalent"
eq7,0c09f12,synth,,,,,,,,"equivalent; bench 14 of 14 (384 frame cycles, latency 569), lines 98.58%, branches 97.87%, mutants 27 of 30 and 19 of 20 in control"
gate9,203dd7f,finish,,,,5800,0,,,"gate5 with the ECO taking design repair before its setup repair (uncommitted): sign-off slack passes in every mode and corner, 68 slew misses at ss (ECO chains, antenna buffers); grt margin -0.390 ns (launch latency 6.14 ns at a lane register after a trunk net of 0.78 pF detoured around congestion, 0.19 pF after the tree); power 135.12 mW; 145 gates with 1,120 buffers under them, value gates 7 to 14 each"
gate10,203dd7f,grt,,,,16511,,,,"gate5 with each clock gate split before the tree into copies for groups of its registers within 200 um (groups of at least 4; 418 copies): still 1,864 tree buffers, value gate copies at 280 to 430 um each; global route stopped on congestion"
gate11,203dd7f,route,,,,1449,,,,"gate10 with groups within 100 um (at least 2; 1,149 copies): tree 1,518 buffers, value copies of 3 registers still 146 um apart with 0.8 buffers each; grt setup -3.140 ns into u_mat2; detailed route at 345 violations after 19 iterations, stopped"
gate12,203dd7f,finish,,,,2533,0,,,"HEAD without the value load gates (first places as enable flops, trial only): power 145.25 mW; grt demand 452,847 tracks (437,769 released); grt margin -0.501 ns at the function unit, launch clock 1.08 ns late through trunk nets of 0.4 to 0.5 pF"
gate13,203dd7f,grt,,,,14239,,,,"value gates alone split into 575 copies of sdlclkp_4 driving their registers without a tree (-clk_nets): 570 core tree buffers, but global route wire 4,644 mm (4,341 in gate9) from the copies' enable and clock wiring; global route stopped on congestion"
gate14,203dd7f,finish,,,,5567,0,,,"gate5 with a third ECO pass that only resizes on the repair pass's extraction: 29 slew misses at ss (worst 3.23 ns at an ECO chain buffer, 13 drivers without a larger size), grt margin -0.390 ns; power 135.04 mW"
rel11,a4735b6,finish,0.795,,0.125,1130,0,,,"release 1.1 rebuilt at 6 threads as a reference: margins +1.375/+1.211/+0.453 ns and power 159.90 mW as in signoff-8; grt first-route overflow 41,306, demand 437,769 tracks"
gate15,203dd7f,eco,,,,1415,,,,"gate14 with a buffer beside the driver for tree loads across a macro (4 added): grt margin +0.317 ns (from -0.390), tree stage margin +0.451 ns (from +1.406); the resize pass stopped at a placement check after the fence rule took the repair pass's repeaters into fences"
gate16,203dd7f,grt,,,,,,,,"gate15 with a clock buffer in front of u_est_out/u_out_gate (port registers 0.40 ns early): global route stopped on congestion"
gate17,203dd7f,finish,,,,,0,,,"gate15 without the value load gates: power 145.19 mW; margins +1.399/+0.947/+0.264 ns; 7 slew misses at ss; port skew 0.563 ns at u_mat2/addr0_q[3]; clock slew 224.9 ps at tt on 41 pins under the moved buffers"
gate18,203dd7f,finish,,,,,0,,,"gate17 with the placement's repair area trade after global route: grt margin +0.264 ns, unchanged"
gate19,203dd7f,grt,,,,,,,,"gate16 with the placement's repair area trade after global route: global route stopped on congestion"
gate20,203dd7f,finish,,,,,0,,,"gate14 with a clock buffer in front of gates whose port registers are over 0.2 ns early (u_est_out/u_out_gate): power 133.73 mW; slack and clocks pass; 19 slew misses at ss (1 at tt): core_clk port net 962 um after a root copy, a fence trunk net of 1,888 um, two ECO chains; margins +1.259/+1.352/+0.162 ns"
gate21,203dd7f,eco,,,,5786,,,,"gate20 with copies of the root buffer and of trunk drivers into fences kept beside their drivers: grt margin -0.100 ns, 239 slew and load misses before the ECO (120 in gate20); stopped"
signoff-11,8cefeb3,finish,0.446,0.000,0.064,,0,601091,59381,"make signoff from a clean clone: SIGNOFF OPEN (26 passed; open: electrical with 19 slew misses at ss and 1 at tt, goals with the die area); power 133.73 mW (estimate); port skew 0.499 ns; own checks: grt margin +0.162 ns and RC mean error +3.29% fail, the rest pass; finished DEF as gate20's"
gate22,d4a9a87,finish,0.436,,0.049,,0,,,"signoff-11's flow with an ECO clock pass that puts a buffer beside trunk drivers over 0.6 ns of load slew (4 added) and keeps unchanged cells out of fences: 7 slew misses at ss (19 in signoff-11), but port skew 0.504 ns (2 registers over 0.5) fails clocks; power 133.80 mW; not kept"
cal,1f7d4f1,grt,,,,,,,,"signoff-11's global-route database estimated with the layer table's capacitances at 100%, 90% and 80% against signoff-11's extraction: RC mean error +3.29%, -0.02%, -3.30% (100%, 100%, 99.7% within 8%); worst setup among the endpoints +0.162, +0.528, +0.748 ns; 90% taken"
r1,1f7d4f1,finish,0.548,0.000,0.039,863,0,,,"the whole flow with the table at 90%: margins +1.369/+0.980/+0.521 ns pass; RC check -1.67%, 100% within 8%; power 131.46 mW; port skew 0.333 ns; 20 slew misses at ss: fabric_clk port net 974 um after a root copy, scan_mode to one buffer 1,325 um away, 14 scan enable pins under a mid split at the widest gaps"
e1,1f7d4f1,finish,0.452,,0.041,,0,,,"signoff-11's route with ECO buffers beside the core clock pin and beside trunk drivers over 0.6 ns, and repeaters on the free stretches nearest to equal parts of detoured routes: 4 slew misses at ss (worst 1.59 ns, repeaters 1,075 to 1,528 um from their points); port skew 0.498 ns; power 133.90 mW"
e2,1f7d4f1,finish,0.545,,0.036,,0,,,"r1's route with the ECO rules (input pins over 400 um from their loads, trunk buffers, scan enable splits of equal count, repeaters only where a free stretch lies within 30 um of the route): 3 slew misses at ss (two chain hops of 2,489 and 2,584 um, the scan enable root net); port skew 0.326 ns; power 131.60 mW"
e3,1f7d4f1,finish,0.545,,0.035,,0,,,"as e2 with route repeaters between a tenth and nine tenths of the route, multi-load nets cut towards their worst load, and an L-route corner within 30 um as the fallback: slack, clocks and electrical pass; port skew 0.327 ns; power 131.60 mW; DEF 2f61982214c5"
e4,1f7d4f1,finish,0.545,,0.035,,0,,,"as e3 with the corner within 100 um: the same finished DEF as e3"
e6,f6b7dde,finish,,,,,,,,"the committed flow of f6b7dde from the floorplan (the ECO's early-leaf rule reading late arrivals at ss): global-route and finished DEFs the same as r1's and e4's"
e5,f6b7dde,finish,0.448,,0.054,,0,,,"signoff-11's route with the ECO of f6b7dde: the early-leaf rule put clock buffers in front of two leaves of u_est_out (port skew 0.498 to 0.438 ns); 1 slew miss at ss (a repeater at 0.805 ns on a detoured chain net; 19 in signoff-11); power 133.89 mW"
signoff-12,5a203e3,finish,0.545,0.000,0.035,,0,584780,56192,"make signoff from a clean clone: SIGNOFF OPEN (27 passed; open: goals with the die area); electrical passes; power 131.60 mW (estimate); port skew 0.232 ns; own checks all pass (margins +1.369/+0.980/+0.521 ns, RC mean -1.53%, views 21 of 21, worst 0.839%); make signoff exit 0; finished DEF as e4 and e6"
signoff-12-release,5a203e3,signoff,0.545,0.000,0.035,,0,584780,56192,release bars (signoff run --release) on the layout of signoff-12; SIGNOFF FAIL: 28 passed; failed: goals (the die area goal alone); release 1.2 handed over as not signed off
s1,5a203e3,grt,,,,,,,,"synthesis on the derived table (the netlist of signoff-11), layout on the 90% table with the ECO of f6b7dde: margins +1.581/+1.164 ns pass, global route +0.032 ns against 0.375 fails; stopped"
eqh3,4c011f0,synth,,,,,,,,"the equivalence job of make equiv on the synthesized netlist of the 90% table with 8 threads and 2,400 s: 37 product bits of lane 3 undecided (38 after 900 s at 4 threads in CI)"
p1,8f3163d,finish,,,,,,,,"synthesis with -provable (netlist proved equal to the RTL in 6 s, placed netlist in 4 s); margins +1.266/+1.274/+0.463 ns; ECO of f6b7dde: 5 slew misses at ss on tie nets into u_mat2, clock pin slew 251.4 ps at tt; power 128.72 mW"
p2,8f3163d,finish,,,,,,,,"p1 with clock leaves split at 300 um and moved only within 100 um of their sinks, and the last ECO pass run twice: the same 5 slew misses; power 128.86 mW"
p3,8f3163d,finish,,,,,,,,"p2 with a tie cell beside each load over 50 um from its tie cell: electrical passes; clock pin slew 151.8 ps at tt on 7 pins; power 128.84 mW"
p4,8f3163d,finish,,,,,,,,"p3 with clock leaves over 0.2 ns at ss one size up, to clkbuf_16 at most: clock pin slew 155.9 ps on 32 pins; power 128.89 mW"
p5,8f3163d,finish,0.249,,0.046,,0,,,"p3 with leaves smaller than clkbuf_8 taking clkbuf_8: slack, clocks (clock pin slew 149.5 ps) and electrical pass; margins as p1; power 128.84 mW; DEF 9d6a90e66e37"
signoff-13,0d92a0b,finish,0.249,0.000,0.046,,0,572889,52959,"make signoff from a clean clone (synthesis with -provable, ECO of 0d92a0b): SIGNOFF OPEN (27 passed; open: goals with the die area); electrical and clocks pass (clock pin slew 149.5 ps); power 128.84 mW (estimate); port skew 0.159 ns; own checks all pass (margins +1.266/+1.274/+0.463 ns, RC mean -0.99%, views 21 of 21, worst 0.175%); make signoff exit 0; finished DEF as p5; release 1.2"
signoff-13-release,0d92a0b,signoff,0.249,0.000,0.046,,0,572889,52959,release bars (signoff run --release) on the layout of signoff-13; SIGNOFF FAIL: 28 passed; failed: goals (the die area goal alone); release 1.2 handed over as not signed off
eco1-a,7418e28,eco,,,,,0,,,"release 1.3 ECO on release 1.2's finished database, first form: 45 cells (an OR gate on every count bit), 115 nets routed; 4 clock nets routed again (clknet_leaf_94_core_clk at the count registers)"
eco1-b,7418e28,eco,,,,,0,,,"eco1-a with the clock nets dont_touch: the same 4 clock nets moved"
eco1-c,7418e28,eco,,,,,0,,,"clock wires on li1 to met2 kept clear of the new cells: the same 4 moved by jogs at the registers' D pins"
eco1-d,7418e28,eco,,,,,34814,,,"clock nets special with their wires copied as special shapes: 34,814 cut shorts in the full check (each held via read twice)"
eco1-e,7418e28,eco,,,,,0,,,"clock nets special alone: none moved by the ECO's route; the antenna cure routed with the clocks free moved clknet_1_0_0_fabric_clk"
eco1-f,7418e28,eco,0.249,,0.046,,0,,,"antenna cure routed with the clocks held: no clock net moved, 46 cells (one diode); sign-off: frozen stopped on a cell and a net of one name, 6 slew misses of 0.82 ns at ss (OR gates drawn together 75 um from their registers)"
eco1-g,7418e28,eco,0.249,,0.046,,0,,,"names apart, cells placed among the base's cells that they join: 45 cells, 120 nets rerouted (sign-off's count); frozen, slack, clocks, placement, routing, antenna, equiv, structure, parasitics pass; slew 0.80 ns at ss on the offset decode (and4b_1, 234 um)"
eco1-h,7418e28,eco,,,,,0,,,"eco1-g with and4b_1 kept to exercise the repair pass: the check found 3 slew misses of 0.85 ns at ss, the repair pass took the decode to and4b_2 and routed 5 nets, the check then passed"
eco1-i,7418e28,signoff,0.249,0.000,0.046,,0,,,"and4b_2 from the start: the whole ECO sign-off passed 28 checks, goals open, no row in runs/signoff.csv; views: LEF equal, setup arcs of probe_valid and probe_last 0.58 ns longer at ss (an OR gate after FRAMING's carry chain)"
eco1-l,7418e28,eco,,,,,0,,,"FRAMING's carry chain reads bit 0 cleared by the all-ones term, OR on bit 0 only: 31 cells, 58 nets routed again; probe arcs within 0.25% of release 1.2's; fabric clock arcs up to 7 ps later"
eco1-m,7418e28,eco,,,,,0,,,"offset bits from the copies that cfg_regs reads: changes within y 423 to 793 um; 15 of 832 arcs at the operating point over 2% (at most 13 ps), clock nets up to 2.5 fF more from coupling to new wires"
eco1-n,7418e28,eco,,,,,0,,,"eco1-m with new and moved nets on met1 and met2 only: 8 arcs over 2% (at most 15 ps) but 39 neighbours routed again; not taken"
signoff-14,7418e28,finish,0.249,0.000,0.046,,0,572889,52959,"make signoff from a clean clone, level ekf_tracker: release 1.2's layout rebuilt (finished DEF 9d6a90e66e37, as signoff-13); SIGNOFF OPEN (27 passed; open: goals with the die area); own checks all pass"
signoff-14-eco1,7418e28,finish,0.249,0.000,0.046,,0,573120,52990,"make signoff from a clean clone, level ekf_tracker_eco1 (release 1.3): SIGNOFF OPEN (28 passed; open: goals with the die area); frozen: 0 changes, 31 cells added, 91 nets rerouted; power 128.84 mW (estimate); own checks pass but the views' comparison with release 1.2 (40/49/33 of 843 tables over 2%, 13.1 ps at most); make signoff exit 2"
signoff-14-release,7418e28,signoff,0.249,0.000,0.046,,0,573120,52990,release bars (signoff run signoff/ekf_tracker_eco1.toml --release) on the ECO's layout of signoff-14; SIGNOFF FAIL: 29 passed; failed: goals (the die area goal alone)
eco1-o,26d29a0,eco,,,,,0,,,"both counts take the all-ones term where their carry chains read bit 0, OR on bit 0 only: 17 cells, 45 nets routed again; 15 of 832 arcs at the operating point over 2%, at most 13.2 ps: net796 (an offset copy, routed anew) added 5.7 fF to clknet_5_1__f_core_clk; not taken"
eco1-p,26d29a0,eco,,,,,0,,,"eco1-o with nets that only gain a load keeping their wires: 26 arcs over 2%, at most 10.0 ps: DROPPED's bit 0 output, routed anew, added 3.4 fF to the fabric clock's root net; not taken"
eco1-q,d6ce03b,eco,,,,,0,,,"eco1-m with nets that only gain a load keeping their wires: 31 cells, 57 nets routed again (2 neighbours); 5 of 832 arcs at the operating point over 2%, each by 0.7 ps on a value under 0.033 ns; at most 9.8 ps on any arc; taken"
signoff-15,d6ce03b,finish,0.249,0.000,0.046,,0,572889,52959,"make signoff from a clean clone, level ekf_tracker: release 1.2's layout rebuilt (finished DEF 9d6a90e66e37); SIGNOFF OPEN (27 passed; open: goals with the die area); own checks all pass"
signoff-15-eco1,d6ce03b,finish,0.249,0.000,0.046,,0,573120,52990,"make signoff from a clean clone, level ekf_tracker_eco1 (release 1.3): SIGNOFF OPEN (28 passed; open: goals with the die area); frozen: 0 changes, 31 cells added, 89 nets rerouted; power 128.84 mW (estimate); own checks pass but the views' comparison with release 1.2 (27/33/22 of 843 tables over 2%, by 1.3 ps at most); make signoff exit 2"
signoff-15-release,d6ce03b,signoff,0.249,0.000,0.046,,0,573120,52990,release bars (signoff run signoff/ekf_tracker_eco1.toml --release) on the ECO's layout of signoff-15; SIGNOFF FAIL: 29 passed; failed: goals (the die area goal alone); release 1.3 handed over as not signed off
rc2-0,0d92a0b,finish,0.249,0.000,0.046,,0,,,"release 1.2 rebuilt (finished DEF 9d6a90e66e37); extended RC check with its 90% table: finished design launch clock +0.35%, data -1.48%, slack error +198.2 ps; routed design +3.02%, -1.77%, +152.8 ps: fails"
rc2-1,c5a90f2,finish,0.199,0.000,0.037,,0,,,"layer-rc's per-layer factors; margins place 1.448, tree 1.262, grt 0.177 (missed); sign-off: clock pin slew 154.88 ps on 134 pins at tt, everything else passes; flow's extracted setup and hold"
rc2-2,3445c3c,grt,,,,13114,,,,"rc2-1 with the ring read's RTL and a full global route and repair after the fence moves: GRT-0232 on the incremental route after the moves; not taken"
rc2-3,3445c3c,finish,0.059,0.000,0.111,,0,629040,,"table fitted on rc2-1, placement wires 1.42 and 1.34 times the layer means: margins 1.103, 0.463 (missed), 0.678; sign-off: 17 slew misses at ss, power 135.49 mW; not taken; flow's extracted setup and hold"
rc2-4,3445c3c,finish,-0.039,-0.040,,,0,,,"table fitted on rc2-1, two repair rounds after the fence moves: margins 1.309, 1.428, 0.496; sign-off: setup -0.039 ns, clock pin slew 152.43 ps on 14 pins, 2 slew misses at ss; RC against the finished design launch clock -7.41%, against the routed +3.16%"
rc2-5,3445c3c,route,,,,,,,,"table refitted on rc2-4 (1.04, 0.97, 0.79, 0.81): the ECO stage's legalization failed (DPL-0033); not taken"
rc2-6,3445c3c,finish,0.277,0.000,-0.049,,0,573285,55790,"rc2-4's layout with the ECO's setup margin 0.15 ns and two port registers a leaf: sign-off setup +0.277, clock pin slew 141.95 ps, hold -0.049 ns at ss (flow +0.001)"
rc2-7,042f1fa,finish,0.282,0.000,0.119,,0,583184,57639,"rc2-6 with hold repaired below 0.1 ns: every sign-off check passes but the die area goal; power 130.34 mW (estimate); finished DEF d892d96009ac"
signoff-16,52f317d,finish,0.282,0.000,0.119,,0,583184,57639,"make signoff from a clean clone (release 1.4): SIGNOFF OPEN (27 passed; open: goals with the die area); finished DEF d892d96009ac as rc2-7; margins 1.309, 1.428, 0.496; own checks fail: RC launch clock part +4.92%, one near-zero fast view arc 3.45% (0.01 ps)"
signoff-16-release,52f317d,signoff,0.282,0.000,0.119,,0,583184,57639,release bars (signoff run signoff/ekf_tracker.toml --release) on the layout of signoff-16; SIGNOFF FAIL: 28 passed; failed: goals (the die area goal alone); release 1.4 handed over as not signed off
rc3-0,5c47047,route,,,,,,,,"signoff-16's databases read by the extended check-rc: global-route estimate launching clock +4.92% (each endpoint's own worst path; another start at 313 endpoints), +1.73% on the extracted worst paths, data -0.52%; placement estimate 17.0% within 8%, mean -8.80%, slack error +764 ps; a placement table fitted there reads -0.33% mean and +2.5 ps, and with it the placement and tree databases read +0.772 and +0.693 ns"
rc3-1,8b22416,finish,0.548,0.000,0.116,,0,641099,65467,"with the fitted placement table for floorplan, placement and tree (not committed): margins 1.303, 0.824, -0.965 (missed); sign-off FAIL: 7 slew misses at ss (1.366 ns on a hold chain into u_noise_ram din0[30]), clock pin slew 207.69 ps on 19 pins; power 134.97 mW (estimate)"
rc3-2,8b22416,finish,0.244,0.000,0.105,,0,629078,64079,"rc3-1 with the tree built on the global-route table's clock values (not committed): margins 1.303, 0.820, 0.448; sign-off FAIL: scan enable leaf slew 1.259 ns at ss, 4 memory outputs over their load (33.03 fF), clock pin slew 156.01 ps on 30 pins"
rc3-3,8b22416,grt,-2.880,,,,,,,"rc3-1 with repair_design after the last fence moves and port registers hung at most 100 um away (not committed): stopped"
rc3-4,8b22416,grt,-2.544,,,,,,,"rc3-3 with repair_timing after that repair_design (not committed): stopped"
signoff-17,5c47047,finish,0.282,0.000,0.119,,0,583184,57639,"make signoff from a clean clone with the extended RC check: SIGNOFF OPEN (27 passed; open: goals with the die area); finished DEF d892d96009ac as signoff-16; own checks fail: RC placement estimate (mean -8.80%, slack error +764 ps), RC launching clock part +4.92% (+1.73% on the extracted worst paths), one near-zero fast view arc"
r1,58153ca,finish,0.354,0.000,0.093,,0,668663,70057,"a new layout of the mended RTL of 86964cf applied to 58153ca (not committed), flow unchanged: margins 1.437, 1.061, 0.381; sign-off FAIL: 15 slew misses at ss (0.885 ns on u_proj_array/rebuffer4064), clock pin slew 161 ps on 6 pins at tt, port skew 0.509 ns (core clock); power 133.61 mW (estimate); not taken (runs/release-1.5.rst)"
e1,049179e,finish,0.282,0.000,0.119,,0,583184,57639,"release 1.4's build of signoff-17, then the change stage (u_ahb_slave/_201_ B2 from aborted to _040_, 2 nets routed again) and finish: SIGNOFF OPEN (29 passed; open: goals with the die area); frozen 0 cells added, moved, resized or removed, 3 nets rerouted; finished DEF 89ac0aaef78e"
signoff-18,7049027,finish,0.282,0.000,0.119,,0,583184,57639,"make signoff from a clean clone, release 1.5: SIGNOFF OPEN (28 passed; open: goals with the die area); release 1.4's layout rebuilt from release 1.4's RTL with the ECO of eco2/; finished DEF 89ac0aaef78e as e1; own checks fail as on release 1.4: RC placement estimate and launching clock part, one near-zero fast view arc; check-eco passes"
