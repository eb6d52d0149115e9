# Wires between the west strip and the core cross the regfile rows and the flow-table RAM
# on M4 and M6 alone, so the horizontal layers keep more of their tracks for the global
# router than the platform's 25%.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.10
