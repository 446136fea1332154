# M7 over everything, and the M8 and M9 mesh that the bumps feed. at a 21.6 um pitch the mesh left the top's own cells
# at the die corners 2.16% below the supply with the partitions drawing nothing, and 1.78% with its resistance halved
# (run 80's layout), so the pitch is halved. M7 is at its widest, so the ports' current spreads through M8 at twice
# that density and M9 straps a micron wider, which took sign-off's drop at the ports from 6.80% to 5.47% on VDD (runs 91
# and 102)
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 5.4 -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 5.4 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 2.6 -spacing 1.0 -pitch 10.8 -offset 5.4 -extend_to_boundary

# denser vias trip the deck's V6 and V8 spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# the partitions' M6 pins join the M7 straps that cross them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {mtr_port mtr_crossbar} -halo $row_halo
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
