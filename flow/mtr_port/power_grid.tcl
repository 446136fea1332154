# the SRAMs' M4 supply stripes join M5 straps over the macros, four times as dense as the core's, and those join the
# M6 straps: at the core's pitch, 3 mW an SRAM dropped 1.34% of the supply at the innermost local bank
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64
add_pdn_stripe -grid sram -layer M5 -width [dict get $strap_m5 width] -spacing [dict get $strap_m5 spacing] \
  -pitch [expr {[dict get $strap_m5 pitch] / 4}] -offset [expr {[dict get $strap_m5 offset] / 4}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# an extra M5 pair in the hold whitespace beside each SRAM's pin edge (xMax, as the floorplan turns them). the rows
# there reach the core straps from one end only, up to 4 um away, and dropped 1.14% of the supply at the SRAM clock
# buffers (run 76). half a micron into the rows, nearer the pins, the pair crowded the pins' escape and the route
# missed setup by 212 ps.
set block [ord::get_db_block]
set core_left [expr {[[$block getCoreArea] xMin] / 1000.0}]
set pin_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend pin_edges [expr {[[$inst getBBox] xMax] / 1000.0}]
  }
}
foreach edge [lsort -unique -real $pin_edges] {
  add_pdn_stripe -grid core -layer M5 -width [dict get $strap_m5 width] -spacing [dict get $strap_m5 spacing] \
    -pitch [dict get $strap_m5 pitch] -offset [expr {$edge + $row_halo + 1.7 - $core_left}] -number_of_straps 1
}
