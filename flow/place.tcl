source flow/setup.tcl
source flow/die.tcl
read_db $results/grid.odb
read_constraints func
set block [ord::get_db_block]
file mkdir $results/reports

# target density: the cells' share of the rows that the macros leave, plus room to spread
set density_margin 0.08
set rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows [expr {$rows + [$box dx] * [$box dy] / 1e6}]
}
set cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cells [expr {$cells + [$master getWidth] * [$master getHeight] / 1e6}]
}
set density [expr {min(0.92, $cells / $rows + $density_margin)}]
puts [format "cells %.1f um2 in %.1f um2 of rows, target density %.2f" $cells $rows $density]

if {[file exists flow/$level/place.tcl]} {
  source flow/$level/place.tcl
}

global_placement -timing_driven -routability_driven -density $density
source flow/scan_stitch.tcl

estimate_parasitics -placement
# the nets of scan enable and scan mode, held at 0 by the functional constraints, get their buffer trees here too, and
# keep them: the later repairs see those nets as constant and would size their buffers down for area
repair_design -case_ports
set scan_tree [scan_tree_buffers]
foreach inst $scan_tree {
  $inst setDoNotTouch 1
}
puts "scan enable and scan mode trees: [llength $scan_tree] buffers kept"
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} -digits 1 \
  > $results/reports/place_paths.rpt
report_checks -path_delay max -group_path_count 500 -sort_by_slack -format end > $results/reports/place_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/place_limits.rpt

write_db $results/place.odb
write_def $results/place.def
