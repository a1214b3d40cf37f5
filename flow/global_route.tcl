# Global-route capacity, set here so that placement keeps its own settings.
# Metal2 and Metal3 carry the cells' pin access, so they are derated most.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.1
