# the SRAMs' M4 supply stripes join M5 straps over the macros, four times as dense as the core's, and those join the
# M6 straps: at the core's pitch, 3 mW an SRAM dropped 1.34% of the supply at the innermost local bank
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64
add_pdn_stripe -grid sram -layer M5 -width [dict get $strap_m5 width] -spacing [dict get $strap_m5 spacing] \
  -pitch [expr {[dict get $strap_m5 pitch] / 4}] -offset [expr {[dict get $strap_m5 offset] / 4}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
