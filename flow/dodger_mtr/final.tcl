source flow/dodger_mtr/inputs.tcl

# the last steps of the die inputs' windows, on the final parasitics: a buffer or delay cell changes only to its twin of
# the other threshold voltage, which has the same outline and pins, so no wire changes. one cell at a time, or two
# together.
proc threshold_twin {master} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $master]} {
      return [string range $master 0 end-[string length $from]]$to
    }
  }
  return ""
}

set changed 0
set short 0
foreach port [die_inputs] {
  set best [window_score $port $input_setup_aim $input_hold_aim]
  if {$best >= 0} continue
  set cells {}
  foreach name [input_path_cells $port] {
    if {[threshold_twin [cell_master $name]] ne ""} {
      lappend cells $name
    }
  }

  # every subset of the path's cells swapped to their twins, the best kept
  set choice {}
  set count [llength $cells]
  for {set subset 1} {$subset < (1 << $count)} {incr subset} {
    set swapped {}
    for {set bit 0} {$bit < $count} {incr bit} {
      if {$subset & (1 << $bit)} {
        set name [lindex $cells $bit]
        set original [cell_master $name]
        swap_cell $name [threshold_twin $original]
        lappend swapped $name $original
      }
    }
    set score [window_score $port $input_setup_aim $input_hold_aim]
    if {$score > $best} {
      set best $score
      set choice [lmap {name original} $swapped {list $name [threshold_twin $original]}]
    }
    foreach {name original} $swapped {
      swap_cell $name $original
    }
  }
  foreach pair $choice {
    swap_cell {*}$pair
    incr changed
  }
  if {[window_score $port $input_setup_floor $input_hold_floor] < 0} {
    incr short
  }
}
puts "die input windows: $changed cells swapped to their other threshold voltage, $short inputs under the floors"
