# Capacity kept back on each layer at global route for detailed routing.
# Metal2 keeps the most, because the cells' pins are reached through it;
# Metal3 to Metal5 carry no pins and keep little. At 0.3, 0.2 and 0.1 the
# router left 217 tracks over the reserve on 215 gcell edges (R10), every one
# with free real tracks, along the band above the window macros and at the
# top of the outer macros. That band is now kept free of cells
# (flow/macros.tcl). With it and 0.15 on Metal2, 67 tracks were left, all
# vertical and one track each, in the window channels (R12).
set_global_routing_layer_adjustment Metal2 0.1
set_global_routing_layer_adjustment Metal3 0.05
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0
set_global_routing_layer_adjustment TopMetal1 0.05
