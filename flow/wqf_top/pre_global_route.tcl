# Global routing resources of the top, set before global routing
# The platform takes a quarter of every layer's tracks off. The top's buses
# (the WQE merge's 520-bit paths along the left band, the completion and request
# buses in the hub) run on M4 to M7, whose wide pitches the detailed router
# fills readily, while M2 and M3 carry the cells' pin access. In run t16 global
# routing still held 11,119 congested cells after 15 iterations, nearly all in
# the left band beside the channel between slices 1 and 2. The upper layers
# give up a tenth of their tracks here, M4 0.15, M3 a quarter as before and
# M2, which carries most pin access, 0.3.
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5-M7 0.1
