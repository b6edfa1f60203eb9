# expect: macro_halo
0,/sky130_fd_sc_hd__conb_1 + .*PLACED/{/sky130_fd_sc_hd__conb_1 + .*PLACED/s/PLACED ( [0-9]* [0-9]* )/PLACED ( 300000 200000 )/}
