# Global-route layers and capacity, set here so that placement keeps its own settings.
# Metal2 and Metal3 carry the cells' pin access, so they are derated most. With Metal3 at 0.3 and
# Metal4 and Metal5 at 0.1, the layout of R3 kept one overflow on Metal3 and one on Metal5 after 30
# extra iterations, in the channel between the record buffers and at an SRAM corner.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-Metal5 0.05

# Clock nets on Metal4 and Metal5, which are used to 8% and 12%. On Metal2 and Metal3 the first
# clock wire went round the record buffers' west end (2.3 mm against 0.9 mm), and global-route
# parasitics then showed 274 hold misses down to -0.89 ns that the tree's placement estimates had
# not; with these layers, 117 down to -0.19 ns (R4 database after the tree).
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
