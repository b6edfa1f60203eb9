run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,notes
host-place-1,7c9874c,place,1.371,0.000,0.142,,,69897,,first top (host path and macros); func at ss; worst path from a west capture register to scan_out[0]
host-place-2,95b5b7d,place,1.841,0.000,0.060,,,67943,4998,chains end near their pins; floorplan check 15 of 15 and 5 of 5 cases caught
