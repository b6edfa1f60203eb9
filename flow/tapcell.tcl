tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x 5 -halo_width_y 5
