# expect: FAIL chain
/u_engine\/lane\[0\]\.u_lane\/accumulator\[0\]\$_DFF_P_ /,/\.CLK(/s/\.CLK([^)]*)/.CLK(fabric_clk)/
