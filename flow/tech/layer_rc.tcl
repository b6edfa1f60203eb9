# wire values for placement and global-route estimates, per um in kohm and pF,
# derived from the kit's nominal extraction rules and scaled by per-layer
# factors from extraction of the routed block (Technology and flow, section
# Layer RC)

# routing layers
set_layer_rc -layer li1 -resistance 6.845e-02 -capacitance 9.680e-05
set_layer_rc -layer met1 -resistance 1.894e-03 -capacitance 1.784e-04
set_layer_rc -layer met2 -resistance 1.634e-03 -capacitance 1.429e-04
set_layer_rc -layer met3 -resistance 2.000e-04 -capacitance 1.793e-04
set_layer_rc -layer met4 -resistance 2.256e-04 -capacitance 1.530e-04
set_layer_rc -layer met5 -resistance 1.887e-05 -capacitance 2.400e-04

# vias, per cut
set_layer_rc -via mcon -resistance 9.579e-03
set_layer_rc -via via -resistance 4.635e-03
set_layer_rc -via via2 -resistance 3.512e-03
set_layer_rc -via via3 -resistance 3.512e-03
set_layer_rc -via via4 -resistance 3.914e-04

# unrouted nets
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock -layers {met3 met4}
