set folder $::env(HANDOFF_FOLDER)
set level $::env(LEVEL)
set sdc $::env(HANDOFF_CHECK_SDC)
set platform $::env(FLOW_HOME)/platforms/asap7

# the hand-off's own views only: the cell and SRAM Liberty of the kit, and the partitions' views from the folder
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
if {$level eq "dodger_mtr"} {
  foreach partition {mtr_port mtr_crossbar} {
    read_liberty $folder/${partition}_ss.lib
  }
}
read_verilog $folder/$level.v
link_design $level
read_spef $folder/$level.spef

puts "begin sdc $sdc"
if {[catch {read_sdc $sdc} message]} {
  puts "Error: $message"
}
puts "end sdc"

# each reference pin must be the clock pin of a register in the netlist
set registers {}
foreach pin [all_registers -clock_pins] {
  dict set registers [get_full_name $pin] 1
}
set channel [open $sdc]
set names [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} [read $channel]]]
close $channel
foreach name $names {
  regexp {\{([^\}]*)\}} $name -> name
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    puts "reference pin $name: [llength $pins] pins in $level.v"
  } elseif {![dict exists $registers [get_full_name $pins]]} {
    puts "reference pin $name: not a register's clock pin"
  } else {
    puts "reference pin $name: register clock pin"
  }
}
puts "end check"
