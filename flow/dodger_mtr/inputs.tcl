# sign-off's timing read the die inputs' setup up to 3 ps below the flow's at SS, and their hold up to 5.3 ps below it at
# FF, where the capture registers' late clock came 5.4 ps later on the same parasitics (runs 78 and 83). the die inputs
# are held to floors above those gaps, and centred between wider ones.
set input_setup_floor 3.0
set input_hold_floor 5.5
set input_setup_aim 4.5
set input_hold_aim 6.5

proc die_inputs {} {
  get_ports -filter "direction == input" {local_* array_*}
}

proc round_shortfall {} {
  set short 0
  foreach port [die_inputs] {
    if {[get_property $port slack_max] < $::input_setup_floor || [get_property $port slack_min] < $::input_hold_floor} {
      incr short
    }
  }
  puts "die inputs under setup $::input_setup_floor ps or hold $::input_hold_floor ps: $short"
  return $short
}

proc window_score {port setup_margin hold_margin} {
  expr {min([get_property $port slack_max] - $setup_margin, [get_property $port slack_min] - $hold_margin)}
}

# names of the buffers and delay cells on a die input's path that a repair may change, each once
proc input_path_cells {port} {
  set cells {}
  foreach path [find_timing_paths -from $port -path_delay max -group_path_count 1] {
    foreach point [get_property $path points] {
      set inst [[get_property $point pin] instance]
      if {$inst eq "NULL" || ![get_property $inst is_buffer]} continue
      set name [get_full_name $inst]
      if {$name in $cells || [[$::block findInst $name] isDoNotTouch]} continue
      lappend cells $name
    }
  }
  return $cells
}

proc swap_cell {name master} {
  replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
}

proc cell_master {name} {
  get_name [get_property [get_cells $name] liberty_cell]
}
