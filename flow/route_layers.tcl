# Capacity kept back on each layer at global route. Metal2 and Metal3 give up
# the most, because crowding them slows detailed routing most. At 0.65 and
# 0.5 they left 2,479 tracks of overflow in the window channels and along the
# foot of the window macros, and at 0.4 and 0.25 still 275 (R5), all in one
# channel of engine 0 where its tap select packs, with every gcell edge below
# its real tracks and a clean detailed route. The router is fast on this
# design, so the reserve is cut to what detailed routing showed it needs.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
set_global_routing_layer_adjustment TopMetal1 0.1
