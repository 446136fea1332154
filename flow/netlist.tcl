source flow/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
read_db $results/$stage.odb
write_verilog $results/$stage.v
