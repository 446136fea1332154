source flow/setup.tcl
source flow/corners.tcl
read_db $results/place.odb
read_constraints func
set block [ord::get_db_block]
file mkdir $results/reports

# hold delay cells beside the buffers: a delay cell gives twice a small buffer's delay for 1.4 times its area
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_SL]
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]

if {[file exists flow/$level/cts.tcl]} {
  source flow/$level/cts.tcl
}

# SRAM clock pins leave their nets, so that the tree is built for the registers alone
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in $partitions} continue
  set iterms {}
  set registers {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter is_clock] {
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isSequential]} {
        lappend registers [$other getInst]
      }
    }
    lappend iterms $iterm
    $iterm disconnect
  }
  lappend srams [list $inst $iterms [lsort -unique $registers]]
}
puts "SRAMs taken off the tree: [llength $srams]"

# clock wires are priced on M5, where the trunks run
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# LVT buffers keep the insertion delay short, since the 5% derates charge it to every path that leaves a partition
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set tree_options [expr {[info exists ::env(PNR_TREE_OPTIONS)] ? $::env(PNR_TREE_OPTIONS) : ""}]
if {[llength [info procs build_clock_tree]]} {
  build_clock_tree $tree_buffers $tree_options
} else {
  clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list $tree_buffers {*}$tree_options
}
report_cts -out_file $results/reports/cts.rpt

# each SRAM's clock pins hang on a buffer of their own, fed from the parent of the nearest register's leaf net, so the
# macro is clocked at about the registers' latency and the leaf keeps its load. the buffer is a strong one, since the
# two clock pins sit at opposite ends of the macro's pin edge.
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set index 0
foreach sram $srams {
  lassign $sram inst iterms registers
  set pin [[lindex $iterms 0] getBBox]
  set nearest ""
  set best 1e12
  foreach register $registers {
    set box [$register getBBox]
    set distance [expr {abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])}]
    if {$distance < $best} {
      set best $distance
      set nearest $register
    }
  }
  set leaf [[$nearest findITerm CLK] getNet]
  set feed $leaf
  foreach other [$leaf getITerms] {
    if {[$other isOutputSignal] && [[$other getInst] findITerm A] ne "NULL"} {
      set feed [[[$other getInst] findITerm A] getNet]
    }
  }
  set buffer [odb::dbInst_create $block $master sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation [$pin xMin] [$pin yMin]
  $buffer setPlacementStatus PLACED
  incr index
}
detailed_placement

# port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
report_clock_skew > $results/reports/cts_skew.rpt
report_clock_latency > $results/reports/cts_latency.rpt

repair_design -slew_margin 20

# ports into gates get their buffer ahead of the timing repair, which then counts its delay, and ports straight into
# registers after it, since most of those get hold cells there
buffer_ports_into gates

# setup at both corners, and hold only where it misses by more than 10 ps: on the placed tree's estimates hold read up to
# 35 ps worse at FF than on the extracted layout, and hold cells put in here stay and cost setup. the extracted wires
# get the last hold repair.
repair_timing -setup_margin 0 -hold_margin -10
buffer_ports_into {gates registers}
detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scene ss -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} -digits 1 \
  > $results/reports/cts_paths.rpt
report_checks -path_delay min -scene ff -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} -digits 1 \
  > $results/reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/cts_limits.rpt

write_db $results/cts.odb
