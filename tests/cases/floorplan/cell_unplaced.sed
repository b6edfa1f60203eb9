# expect: placed_instances
0,/ sky130_fd_sc_hd__nand2_1 + .*PLACED/{/ sky130_fd_sc_hd__nand2_1 + .*PLACED/s/+ PLACED ( [0-9]* [0-9]* ) [NSEFW]* /+ UNPLACED /}
