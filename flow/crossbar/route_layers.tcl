# The strip is 13.5 um wide, so nearly all of its wiring runs on the vertical layers,
# and the horizontal ones carry little beyond pin access and the east-west port wires.
# M3 and M5 keep more of their tracks for the global router than the platform's 25%.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.12
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.12
set_global_routing_layer_adjustment M6 0.25
