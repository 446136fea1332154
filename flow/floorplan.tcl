source flow/setup.tcl
source flow/die.tcl
source flow/pins.tcl
suppress_message PPL 70

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
if {$level eq "dodger_mtr"} {
  foreach partition $partitions {
    read_lef $build/$partition/views/$partition.lef
  }
}
read_verilog $results/synth.v
link_design $level
read_constraints func

# area once every flop is swapped for its scan twin
set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "cells %.1f um2 with %d scan flops, macros %.1f um2" $cell_area $flops $macro_area]

source flow/$level/floorplan.tcl

# rows around macros, welltaps
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -distance 25 \
  -halo_width_x $row_halo -halo_width_y $row_halo
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
puts [format "core %.2f x %.2f um, utilization %.1f%% (cells and macros, taps not counted)" \
  [expr {[$core dx] / 1000.0}] [expr {[$core dy] / 1000.0}] [expr {100 * ($cell_area + $macro_area) / $core_area}]]

write_db $results/floorplan.odb
write_abstract_lef $results/floorplan.lef
