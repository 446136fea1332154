source tests/target_figures.tcl
set level $::env(LEVEL)
set stage $::env(STAGE)
set database $::env(DATABASE)
figure level $level
figure utilization_${stage}_database $database

require_file $database [list utilization_$stage]
read_db $database
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}
set block [ord::get_db_block]

# standard cells and macros over the core, as the floorplan sizes it, without fill, taps or decaps
set cells 0.0
set macros 0.0
set physical 0.0
foreach inst [$block getInsts] {
  set area [master_area [$inst getMaster]]
  switch [cell_kind $inst] {
    macro { set macros [expr {$macros + $area}] }
    physical { set physical [expr {$physical + $area}] }
    default { set cells [expr {$cells + $area}] }
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
figure ${stage}_core_area_um2 [format %.3f $core_area]
figure ${stage}_cell_area_um2 [format %.3f $cells]
figure ${stage}_macro_area_um2 [format %.3f $macros]
if {$core_area <= 0 || $cells <= 0} {
  verdict utilization_$stage 0 "no core or no cells in $database"
  finish
}
set utilization [expr {100 * ($cells + $macros) / $core_area}]
figure utilization_${stage}_pct [format %.2f $utilization]
figure ${stage}_physical_pct [format %.2f [expr {100 * $physical / $core_area}]]

# the floorplan sizes the core for the netlist with its scan flops, so the start is judged after the scan swap
set starting {mtr_port 63.0 mtr_crossbar 60.0}
if {$stage eq "start"} {
  set target [dict get $starting $level]
  figure utilization_target_pct $target
  limit utilization_start [expr {abs($utilization - $target) <= 1.0}] \
    [format "%.2f%% of the core at the start (target %.0f%%, within 1 point)" $utilization $target]
} else {
  puts [format "FIGURE utilization_%s: %.2f%% of the core, which no target bounds" $stage $utilization]
}

finish
