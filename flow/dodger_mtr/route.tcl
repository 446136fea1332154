# the top routes up to M7, which crosses the partitions
set top_routing_layer M7
