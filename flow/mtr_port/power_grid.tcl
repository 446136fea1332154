# the SRAMs' M4 supply stripes join the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo $row_halo
add_pdn_connect -grid sram -layers {M4 M5}
