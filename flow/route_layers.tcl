# Capacity kept back on each layer at global route for detailed routing.
# Metal2 kept some, because the cells' pins are reached through it.
# Metal3 to TopMetal1 carry no pins and keep none. At 0.3, 0.2 and
# 0.1 the router left 217 tracks over the reserve on 215 gcell edges (R10),
# every one with free real tracks, along the band above the window macros
# and at the top of the outer macros. That band is now kept free of cells
# (flow/macros.tcl). With it and 0.15 on Metal2, 67 tracks were left, all
# vertical and one track each, in the window channels (R12), and with 0.1
# on Metal2 two (R13). From then on the few edges left moved from run to
# run with small changes (19 in R14, 14 in R15), and a fresh route of R15's
# tree ended at 5 with none on Metal3 where it ended at 13 with 0.05.
# Those edges sat in the gcell columns at the window macros' pin edges,
# which kept one or two tracks beside the macro, and at the macros' tops
# (1 on R18, 41 on R20). With the pin edges on the gcell grid
# (flow/macros.tcl) no edge was left over capacity (R21). The repaired RTL
# of R27 left 77 tracks on 72 edges with 0.1 on Metal2 and 21 with 0.05, all
# on Metal2 in engine 1's window channels and each with free tracks, so
# Metal2 keeps no reserve either; the detailed router then closed with no
# violation.
set_global_routing_layer_adjustment Metal2 0.0
set_global_routing_layer_adjustment Metal3 0.0
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0
set_global_routing_layer_adjustment TopMetal1 0.0
