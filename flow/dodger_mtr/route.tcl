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

# the die inputs' floors, also the clean condition of the rounds
set setup_floor 3
source flow/dodger_mtr/inputs.tcl

# a die input's path holds a buffer and a delay cell or two, and the repairs stop at the first end of its window. each
# round moves every die input that sits within the margins of either end to the cell sizes and threshold voltages
# that centre it best, one cell at a time, or two together where one cell's steps are too coarse for the floors. RVT
# delay cells, barred from the hold repair, give the finer steps here.
proc round_repair {} {
  set masters {}
  foreach size {BUFx2 BUFx3 BUFx4 BUFx4f HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
    foreach vt {R L} {
      lappend masters ${size}_ASAP7_75t_$vt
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

    set cells [input_path_cells $port]
    set originals {}
    foreach name $cells {
      lappend originals $name [cell_master $name]
    }

    set choice {}
    foreach name $cells {
      foreach master $masters {
        swap_cell $name $master
        set score [window_score $port $::input_setup_aim $::input_hold_aim]
        if {$score > $best} {
          set best $score
          set choice [list $name $master]
        }
      }
      swap_cell $name [dict get $originals $name]
    }

    foreach {name master} $choice {
      swap_cell $name $master
    }
    set floor [window_score $port $::input_setup_floor $::input_hold_floor]
    dict for {name master} $originals {
      swap_cell $name $master
    }
    if {$floor < 0} {
      for {set i 0} {$i < [llength $cells] - 1} {incr i} {
        set first [lindex $cells $i]
        foreach second [lrange $cells [expr {$i + 1}] end] {
          foreach first_master $masters {
            swap_cell $first $first_master
            foreach second_master $masters {
              swap_cell $second $second_master
              set score [window_score $port $::input_setup_aim $::input_hold_aim]
              if {$score > $best} {
                set best $score
                set choice [list $first $first_master $second $second_master]
              }
            }
          }
          swap_cell $first [dict get $originals $first]
          swap_cell $second [dict get $originals $second]
        }
      }
    }

    foreach {name master} $choice {
      swap_cell $name $master
      incr changed
    }
    if {$best < 0} {
      incr short
    }
  }
  puts "die input windows: $changed cells changed, $short inputs short of setup $::input_setup_aim ps or hold $::input_hold_aim ps"
}
