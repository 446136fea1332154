set level $::env(LEVEL)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set results $build/$level
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
if {$level eq "dodger_mtr"} {
  foreach partition {mtr_port mtr_crossbar} {
    read_lef $build/$partition/views/$partition.lef
  }
}
read_def $results/$stage.def

# cells, macros and pins, without the supply grid and wires that would hide them
set view {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
}

# the finished layout shows its signal wires, with the fill cells hidden
if {$stage eq "final"} {
  append view {
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
  }
}
append view "save_image -width 1600 $results/$stage.png"
gui::show $view false
