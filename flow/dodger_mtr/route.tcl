# the top routes up to M7, which crosses the partitions
set top_routing_layer M7

# hold buffers for the die inputs, repaired on the global routes, crowded the corners of the edge band past the router's
# capacity (GRT-0232), so the top goes to detailed routing with the repairs of the clock tree stage and repairs again
# on the extracted wires
set repair_on_global_routes 0

# the local inputs' narrow window closes over more rounds on the extracted wires
set extracted_rounds 6

# hold cells on the extracted wires are LVT delay cells: across the corners their delay moves 1.7 times, against 1.9
# for RVT ones and 1.8 for small buffers, which the local inputs' window needs
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]

# where hold and setup leave no common window at a local input, hold is met and setup gives way
set hold_before_setup 1

# sign-off's extraction read the local inputs' setup up to 3 ps below the flow's
set setup_floor 3

# a die input's path holds a buffer and a delay cell or two, and the repairs stop at the first end of its window. each
# round moves every die input that sits within the margins of either end to the cell sizes and threshold voltages
# that centre it best.
proc round_repair {} {
  set masters {}
  foreach size {BUFx2 BUFx3 BUFx4 BUFx4f HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
    foreach vt {R L} {
      set cell [lindex [get_lib_cells */${size}_ASAP7_75t_$vt] 0]
      if {![get_property $cell dont_use]} {
        lappend masters $cell
      }
    }
  }
  set setup_margin [expr {$::setup_floor + 2}]
  set hold_margin [expr {$::hold_margin + 2}]
  set changed 0
  set short 0
  foreach port [get_ports -filter "direction == input" {local_* array_*}] {
    set best [expr {min([get_property $port slack_max] - $setup_margin, [get_property $port slack_min] - $hold_margin)}]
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

    set choice {}
    foreach inst $cells {
      set original [get_property $inst liberty_cell]
      foreach master $masters {
        replace_cell $inst $master
        set score [expr {min([get_property $port slack_max] - $setup_margin, [get_property $port slack_min] - $hold_margin)}]
        if {$score > $best} {
          set best $score
          set choice [list $inst $master]
        }
      }
      replace_cell $inst $original
    }
    if {[llength $choice]} {
      replace_cell {*}$choice
      incr changed
    }
    if {$best < 0} {
      incr short
    }
  }
  puts "die input windows: $changed cells changed, $short inputs short of setup $setup_margin ps or hold $hold_margin ps"
}
