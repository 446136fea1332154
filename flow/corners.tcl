# slow and fast corner, each a scene of its own; the SRAM's typical view serves both
set scene_libraries [dict create]
foreach scene {SS FF} {
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend files [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${scene}_nldm_*.lib*]] 0]
    }
  }
  lappend files $platform/lib/NLDM/fakeregfile_128x64.lib
  if {$level eq "dodger_mtr"} {
    foreach partition $partitions {
      lappend files $build/$partition/views/${partition}_[string tolower $scene].lib
    }
  }
  dict set scene_libraries $scene $files
}

foreach file [dict get $scene_libraries FF] {
  if {![string match *fakeregfile* $file]} {
    read_liberty $file
  }
}

# the fast copies of the cells that the slow libraries bar
set barred {}
foreach cell [get_lib_cells */*] {
  if {[get_property $cell dont_use]} {
    lappend barred [get_name $cell]
  }
}
foreach name [lsort -unique $barred] {
  set_dont_use [get_lib_cells */$name]
}

define_scene ss -liberty [dict get $scene_libraries SS]
define_scene ff -liberty [dict get $scene_libraries FF]
