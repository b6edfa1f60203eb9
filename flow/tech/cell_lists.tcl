# cells that no step may place, as {pattern reason}
set dont_use {
    sky130_fd_sc_hd__probe_p_8
    "probe point with shapes on every metal layer, which block routing and the met4 and met5 straps"
    sky130_fd_sc_hd__probec_p_8
    "probe point with shapes on every metal layer, which block routing and the met4 and met5 straps"
    sky130_fd_sc_hd__macro_sparecell
    "spare-gate cluster for metal fixes whose only timed output is a constant, so synthesis could take it for a tie cell"
    sky130_fd_sc_hd__lpflow_inputiso*
    "isolation cell for the inputs of a switched domain, and the block has one always-on domain"
    sky130_fd_sc_hd__lpflow_isobufsrc*
    "isolation buffer with a sleep input, which needs a switched domain"
    sky130_fd_sc_hd__lpflow_lsbuf_*
    "level shifter, and the block runs on one 1.8 V supply"
    sky130_fd_sc_hd__lpflow_clkbufkapwr_*
    "clock buffer on the keep-alive rail KAPWR, which the grid does not carry"
    sky130_fd_sc_hd__lpflow_clkinvkapwr_*
    "clock inverter on the keep-alive rail KAPWR, which the grid does not carry"
    sky130_fd_sc_hd__lpflow_decapkapwr_*
    "decap on the keep-alive rail KAPWR, which the grid does not carry"
    sky130_fd_sc_hd__lpflow_bleeder_1
    "bleeder that discharges a switched rail in sleep, and the block has no power switch"
}

# delay cells, barred everywhere but in hold repair
set hold_only {
    sky130_fd_sc_hd__dlygate4sd*_1
    "delay gate that costs setup time and area on any path it does not pad for hold"
    sky130_fd_sc_hd__dlymetal6s*_1
    "delay gate that costs setup time and area on any path it does not pad for hold"
    sky130_fd_sc_hd__clkdlybuf4s*
    "delay buffer with slow edges, which would break the clock slew limit inside a tree"
}

# liberty attributes that mark low-power flow cells; each such cell must be barred above
set low_power_attributes {is_isolation_cell is_level_shifter always_on retention_cell switch_cell_type}

# tree builder cells, the first is the root buffer
set clock_tree {
    sky130_fd_sc_hd__clkbuf_16
    "root and trunk driver, strong enough to cross the 2.8 mm die between the macro stacks"
    sky130_fd_sc_hd__clkbuf_8
    "branch driver with balanced rise and fall"
    sky130_fd_sc_hd__clkbuf_4
    "leaf driver for clusters of registers and single SRAM clock pins"
}

# routing layers, bottom to top
set signal_layers {met1 met2 met3 met4}
set clock_layers {met3 met4}
set supply_layers {met4 met5}

# SRAM macros whose views get run-time copies
set srams {
    sky130_sram_2kbyte_1rw1r_32x512_8
    sky130_sram_1kbyte_1rw1r_32x256_8
}
set sram_pin_slew_limit 0.04
set sram_antenna_gate_area 0.06
