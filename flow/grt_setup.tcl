source [file join [file dirname [info script]] place_setup.tcl]

# Repair after global routing must see the port delays that follow the
# tree, so the constraints are read again with the tree built.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)

# met4 also carries the straps, and met1 the cell rails and most pin access
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
