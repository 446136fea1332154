source flow/setup.tcl
source flow/corners.tcl
read_db $results/cts.odb
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]
file mkdir $results/reports

set top_routing_layer M6
set layer_adjustment 0.25
set repair_on_global_routes 1
set slew_on_global_routes 1
set extracted_rounds 4
set hold_before_setup 0
set setup_floor 0
# sign-off's extraction read hold up to 1 ps below the flow's at the partitions' inputs
set hold_margin 2
if {[file exists flow/$level/route.tcl]} {
  source flow/$level/route.tcl
}

# global route; an overflow stops the stage with its congestion map, since detailed routing would not close it
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer $layer_adjustment
if {[catch {global_route -congestion_report_file $results/reports/congestion.rpt} message]} {
  write_db $results/route_congested.odb
  error "global route overflows, see $results/reports/congestion.rpt: $message"
}

# timing on the global routes and its repair; the slew margin waits for the extracted wires
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
if {$repair_on_global_routes} {
  global_route -start_incremental
  repair_timing -setup_margin 0 -hold_margin -5
  if {$slew_on_global_routes} {
    repair_design
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $results/reports/congestion_repaired.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
}

# the technology LEF has no antenna rules and the library no diode, so the check stands in for a repair
check_antennas -report_file $results/reports/antenna.rpt

proc route_violations {} {
  set report [open $::results/reports/route_drc.rpt]
  set count [regexp -all -line {^\s*violation type} [read $report]]
  close $report
  return $count
}

# a call that stops with violations left is continued, since the router picks up where it stopped
proc route_until_clean {} {
  for {set call 1} {$call <= 3} {incr call} {
    detailed_route -output_drc $::results/reports/route_drc.rpt -bottom_routing_layer M2 \
      -top_routing_layer $::top_routing_layer
    set violations [route_violations]
    puts "detailed route call $call: $violations violations"
    if {$violations == 0} break
  }
}

route_until_clean

# scan enable and scan mode are constant under both modes' constraints, so their trees' slews show only with the ports
# free. their buffers are released for the repair and kept again after it, with any that it adds.
proc scan_ports_free {free} {
  foreach port {scan_en scan_mode} {
    if {$free} {
      unset_case_analysis [get_ports $port]
    } else {
      set_case_analysis 0 [get_ports $port]
    }
  }
}

proc scan_tree_repair {} {
  set tree [scan_tree_buffers]
  foreach inst $tree {
    $inst setDoNotTouch 0
  }
  scan_ports_free 1
  repair_design -slew_margin 10
  scan_ports_free 0
  set tree [scan_tree_buffers]
  foreach inst $tree {
    $inst setDoNotTouch 1
  }
  puts "scan enable and scan mode trees: [llength $tree] buffers"
}

# slew, setup and hold on the extracted wires, and the nets that changed are routed again, until a round finds nothing
# left; hold is only taken back to its margin. a route left with shorts cannot be extracted, and goes on as it is.
set_cut_resistance
for {set round 1} {$round <= $extracted_rounds} {incr round} {
  if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
    puts "no repair on the extracted wires: $message"
    break
  }
  write_spef $results/route.spef

  # the port budgets follow the extracted tree, and the SPEF is read after the loads that the constraints set
  read_constraints func
  read_spef $results/route.spef
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  scan_ports_free 1
  set slews [sta::max_slew_violation_count]
  scan_ports_free 0
  set short [expr {[llength [info procs round_shortfall]] ? [round_shortfall] : 0}]
  puts [format "extracted round %d: setup %.1f ps, hold %.1f ps, slew violations %d" $round $setup $hold $slews]
  if {$setup >= $setup_floor && $hold >= $hold_margin && $slews == 0 && $short == 0} {
    break
  }
  if {$round == $extracted_rounds} {
    break
  }
  global_route -start_incremental
  buffer_ports_into {gates registers}
  scan_tree_repair
  repair_design -slew_margin 10
  repair_timing -setup -setup_margin 5
  repair_timing -hold -hold_margin $hold_margin {*}[expr {$hold_before_setup ? "-allow_setup_violations" : ""}]
  if {[llength [info procs round_repair]]} {
    round_repair
  }
  detailed_placement
  global_route -end_incremental
  route_until_clean
}
puts "router violations: [route_violations]"

# fill every gap in the rows, each threshold voltage with its own implant, then tie the new cells to the supplies
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

write_db $results/route.odb
