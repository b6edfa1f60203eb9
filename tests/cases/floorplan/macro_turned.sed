# expect: macro_orientation
/^    - u_mat0\/u_macro sky130_sram/s/ [NSEFW]* ;$/ E ;/
