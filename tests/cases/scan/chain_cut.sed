# expect: FAIL chain
0,/\.SCD(/s/\.SCD([^)]*)/.SCD(1'b0)/
