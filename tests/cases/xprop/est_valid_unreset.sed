# file: rtl/est_out.v
# expect: XPROP unknown est_valid
0,/est_valid <= 1'b0;/s/est_valid <= 1'b0;/est_valid <= est_valid;/
