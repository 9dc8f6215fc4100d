# The first global route at an even 0.25 used 35% of M2 to M4 and M6 but 14% of M5 and 3% of M7, with no
# overflow. M2 carries most pin access, so global wires are pushed off it and onto the open vertical layers.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.25
set_global_routing_layer_adjustment M7 0.15

