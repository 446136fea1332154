# the top routes up to M7, which crosses the partitions
set top_routing_layer M7

# hold buffers for the die inputs, repaired on the global routes, crowded the corners of the edge band past the router's
# capacity (GRT-0232), so the top goes to detailed routing with the repairs of the clock tree stage and repairs again
# on the extracted wires
set repair_on_global_routes 0

# the local inputs' narrow window closes over more rounds on the extracted wires
set extracted_rounds 6

# hold cells on the extracted wires are LVT delay cells: across the corners their delay moves 1.7 times, against 1.9
# for RVT ones and 1.8 for small buffers, which the local inputs' window needs
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]

# where hold and setup leave no common window at a local input, hold is met and setup gives way
set hold_before_setup 1
