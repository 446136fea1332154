# the top routes up to M7, which crosses the partitions
set top_routing_layer M7

# hold buffers for the die inputs, repaired on the global routes, crowded the corners of the edge band past the router's
# capacity (GRT-0232), so the top goes to detailed routing with the repairs of the clock tree stage and repairs again
# on the extracted wires
set repair_on_global_routes 0
