# expect: FAIL chain
/u_engine\/lane\[0\]\.u_lane\/accumulator\[0\]\$_DFF_P_ /,/\.SCD(/s/\.SCD([^)]*)/.SCD(\\u_ahb_slave\/settle_count[0] )/
