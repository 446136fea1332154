# the top routes up to M7, which crosses the partitions
set top_routing_layer M7

# hold buffers for the die inputs, repaired on the global routes, crowded the corners of the edge band past the router's
# capacity (GRT-0232), so the top goes to detailed routing with the repairs of the clock tree stage and repairs again
# on the extracted wires
set repair_on_global_routes 0

# the local inputs' narrow window closes over more rounds on the extracted wires
set extracted_rounds 8

# hold cells on the extracted wires are LVT delay cells: across the corners their delay moves 1.7 times, against 1.9
# for RVT ones and 1.8 for small buffers, which the local inputs' window needs
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]

# where hold and setup leave no common window at a local input, hold is met and setup gives way
set hold_before_setup 1

# sign-off's timing read the die inputs' setup up to 3 ps below the flow's at SS, and their hold up to 5.3 ps below it at
# FF, where the capture registers' late clock came 5.4 ps later on the same parasitics (runs 78 and 83). the die inputs
# are held to floors above those gaps, and centred between wider ones.
set setup_floor 3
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

# a die input's path holds a buffer and a delay cell or two, and the repairs stop at the first end of its window. each
# round moves every die input that sits within the margins of either end to the cell sizes and threshold voltages
# that centre it best, one cell at a time, or two together where one cell's steps are too coarse for the floors. RVT
# delay cells, barred from the hold repair, give the finer steps here.
proc window_score {port setup_margin hold_margin} {
  expr {min([get_property $port slack_max] - $setup_margin, [get_property $port slack_min] - $hold_margin)}
}

proc round_repair {} {
  set masters {}
  foreach size {BUFx2 BUFx3 BUFx4 BUFx4f HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
    foreach vt {R L} {
      lappend masters [lindex [get_lib_cells */${size}_ASAP7_75t_$vt] 0]
    }
  }
  # die inputs under the hold floor get hold cells by a second repair, with the floor as extra uncertainty at their
  # registers
  set registers {}
  foreach port [die_inputs] {
    if {[get_property $port slack_min] >= $::input_hold_floor} continue
    foreach path [find_timing_paths -from $port -path_delay min -group_path_count 1] {
      lappend registers [get_pins -of_objects [[get_property $path endpoint] instance] -filter is_clock]
    }
  }
  if {[llength $registers]} {
    set_clock_uncertainty -hold [expr {6 + $::input_hold_aim - $::hold_margin}] $registers
    repair_timing -hold -hold_margin $::hold_margin
    set_clock_uncertainty -hold 6 $registers
  }

  set changed 0
  set short 0
  foreach port [die_inputs] {
    set best [window_score $port $::input_setup_aim $::input_hold_aim]
    if {$best >= 0} continue

    set cells {}
    foreach path [find_timing_paths -from $port -path_delay max -group_path_count 1] {
      foreach point [get_property $path points] {
        set inst [[get_property $point pin] instance]
        if {$inst eq "NULL" || ![get_property $inst is_buffer]} continue
        if {[[$::block findInst [get_full_name $inst]] isDoNotTouch]} continue
        lappend cells $inst
      }
    }
    set originals {}
    foreach inst $cells {
      lappend originals $inst [get_property $inst liberty_cell]
    }

    set choice {}
    foreach inst $cells {
      foreach master $masters {
        replace_cell $inst $master
        set score [window_score $port $::input_setup_aim $::input_hold_aim]
        if {$score > $best} {
          set best $score
          set choice [list $inst $master]
        }
      }
      replace_cell $inst [dict get $originals $inst]
    }

    foreach {inst master} $choice {
      replace_cell $inst $master
    }
    set floor [window_score $port $::input_setup_floor $::input_hold_floor]
    dict for {inst master} $originals {
      replace_cell $inst $master
    }
    if {$floor < 0} {
      for {set i 0} {$i < [llength $cells] - 1} {incr i} {
        set first [lindex $cells $i]
        foreach second [lrange $cells [expr {$i + 1}] end] {
          foreach first_master $masters {
            replace_cell $first $first_master
            foreach second_master $masters {
              replace_cell $second $second_master
              set score [window_score $port $::input_setup_aim $::input_hold_aim]
              if {$score > $best} {
                set best $score
                set choice [list $first $first_master $second $second_master]
              }
            }
          }
          replace_cell $first [dict get $originals $first]
          replace_cell $second [dict get $originals $second]
        }
      }
    }

    foreach {inst master} $choice {
      replace_cell $inst $master
      incr changed
    }
    if {$best < 0} {
      incr short
    }
  }
  puts "die input windows: $changed cells changed, $short inputs short of setup $::input_setup_aim ps or hold $::input_hold_aim ps"
}
