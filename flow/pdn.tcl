# supply nets
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# Cell rails on met1 and upright met4 straps over the logic, with met5 straps
# running across the whole core, macros included. The met5 straps are taken
# to the west and east die edges, where the chip grid feeds them.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core_grid -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# macros: their met4 rings meet the met5 straps
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells {sky130_sram_.*} \
    -halo {5 5 5 5} -grid_over_boundary
add_pdn_connect -grid macro_grid -layers {met4 met5}
