# file: netlist
# expect: XPROP unknown est_valid
/u_est_out\/est_valid\$_DFF_PN0_ /,/\.RESET_B(/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
