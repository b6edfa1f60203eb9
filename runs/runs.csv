run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,notes
host-place-1,7c9874c,place,1.371,0.000,0.142,,,69897,,first top (host path and macros); func at ss; worst path from a west capture register to scan_out[0]
host-place-2,95b5b7d,place,1.841,0.000,0.060,,,67943,4998,chains end near their pins; floorplan check 15 of 15 and 5 of 5 cases caught
em4-place-1,8458ee2,place,-0.303,-0.583,0.146,,,679820,64732,full top 9e2dcc3 with the engine revision then in progress; ENGINE_MULTIPLIERS 4; 52877 synthesized cells; start utilization 41.9%
em5-place-1,8458ee2,place,-0.182,-0.549,0.166,,,722589,69432,as em4-place-1 with ENGINE_MULTIPLIERS 5; 57101 synthesized cells; start utilization 44.7% over the 44% target
em4-cts-1,6e5fe37,cts,1.093,0.000,0.120,,,,,em4-place-1 netlist; core_clk latency 3.07 to 3.24 ns and 173 ps skew by the tree builder; func at ss with propagated clocks
em4-place-2,12cf9dc,place,-0.124,-0.551,0.082,,,674353,64377,clean export of the commit; ENGINE_MULTIPLIERS 4; 53389 synthesized cells; start utilization 42.0%; floorplan check 17 of 17
em5-place-2,12cf9dc,place,-0.193,-0.649,0.059,,,720670,68920,clean export of the commit; ENGINE_MULTIPLIERS 5; 57615 synthesized cells; start utilization 45.0% over the 44% target
em4-cts-2,12cf9dc,cts,1.143,0.000,0.137,,,,,em4-place-2 database; core_clk latency 3.34 to 3.50 ns and 158 ps skew by the tree builder; func at ss with propagated clocks
