source flow/setup.tcl
read_db $::env(DATABASE)
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}
write_verilog $::env(NETLIST)
