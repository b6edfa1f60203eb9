# expect: macro_input_buffers
0,/__drive[0-9]* sky130_fd_sc_hd__buf_8 /{/__drive[0-9]* sky130_fd_sc_hd__buf_8 /s/( [0-9]* [0-9]* )/( 1400000 700000 )/}
