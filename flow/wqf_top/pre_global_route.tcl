# Global routing resources of the top, set before global routing
# The platform takes a quarter of every layer's tracks off. The top's buses
# (the WQE merge's 520-bit paths along the left band, the completion and request
# buses in the hub) run on M4 to M7, whose wide pitches the detailed router
# fills readily, while M2 and M3 carry the cells' pin access. After 20
# iterations global routing held 5,720 congested cells with M4 to M7 giving up
# 10 to 15% of their tracks (run t18) and 4,828 with 5% (run t19), nearly all
# in the channel between slices 1 and 2.
set_global_routing_layer_adjustment M2 0.2
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4-M7 0.05
