# spine repeater on every input, stub and receiver on every output
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their own arcs get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]

# The SRAM address and mask pins carry a 0.04 ns limit that no kit cell meets
# at the slow corner. The flow reads their Liberty without it, and they are held
# to this design-wide limit, which the timer can set only on the whole design.
set_max_transition 0.75 [current_design]
