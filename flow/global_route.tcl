# Global-route capacity, set here so that placement keeps its own settings.
# Metal2 and Metal3 carry the cells' pin access, so they are derated most. With Metal3 at 0.3 and
# Metal4 and Metal5 at 0.1, the layout of R3 kept one overflow on Metal3 and one on Metal5 after 30
# extra iterations, in the channel between the record buffers and at an SRAM corner.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-Metal5 0.05
