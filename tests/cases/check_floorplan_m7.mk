# the slice's routing settings with signals allowed up to M7, which the floorplan check must refuse
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M6
export IO_PLACER_V = M5
