source flow/setup.tcl
source flow/die.tcl
read_db $results/scan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps; partitions bring their supply out on M6 pins
if {$level eq "dodger_mtr"} {
  define_pdn_grid -name core -voltage_domains CORE
} else {
  define_pdn_grid -name core -voltage_domains CORE -pins M6
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

if {[file exists flow/$level/power_grid.tcl]} {
  source flow/$level/power_grid.tcl
}

pdngen
write_db $results/grid.odb
