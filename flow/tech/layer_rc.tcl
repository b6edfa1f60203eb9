# wire values for placement and global-route estimates, per um in kohm and pF,
# derived from the kit's nominal extraction rules (Technology and flow,
# section Layer RC); the capacitances are 90% of the derived values, the
# share that the correlation against extraction of the routed block set
# (same section)

# routing layers
set_layer_rc -layer li1 -resistance 6.845e-02 -capacitance 8.712e-05
set_layer_rc -layer met1 -resistance 1.238e-03 -capacitance 1.638e-04
set_layer_rc -layer met2 -resistance 1.238e-03 -capacitance 1.413e-04
set_layer_rc -layer met3 -resistance 1.709e-04 -capacitance 1.944e-04
set_layer_rc -layer met4 -resistance 1.709e-04 -capacitance 1.620e-04
set_layer_rc -layer met5 -resistance 1.887e-05 -capacitance 2.160e-04

# vias, per cut
set_layer_rc -via mcon -resistance 9.30e-03
set_layer_rc -via via -resistance 4.50e-03
set_layer_rc -via via2 -resistance 3.41e-03
set_layer_rc -via via3 -resistance 3.41e-03
set_layer_rc -via via4 -resistance 3.80e-04

# unrouted nets
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock -layers {met3 met4}
