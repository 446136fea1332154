source flow/dodger_mtr/inputs.tcl

# hold cells as in A0's routing: LVT delay cells move least across the corners
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]

# one repair round, on sign-off's parasitics of A0: the layout's own extraction reads the die inputs' hold up to 5.4 ps
# above sign-off's (runs 78 and 83), so a later round on it could not judge them
set eco_rounds 2

# the die inputs' floors and aims in sign-off's timing. the last round's routing moves a window by a fraction of a
# picosecond, which the floors leave room for
set input_setup_floor 1.0
set input_hold_floor 0.5
set input_setup_aim 1.5
set input_hold_aim 1.0

# those floors and aims are sign-off's figures. the die inputs' delays count from a reference register's clock: the one
# nearest the mean clock arrival. sign-off times each corner in a session of its own and takes the register nearest
# that corner's mean, while the flow, with both corners loaded, takes one register for both (at A0's top on sign-off's
# parasitics: band[4].u_link.port_in_data[38] at SS and band[1].u_link.pin_out_data[213] at FF against the flow's
# u_cfg.cfg_wdata[91], whose late clock at SS comes 0.75 ps earlier and whose early clock at FF 0.37 ps later). each
# round therefore reads sign-off's reference register of each corner from the timing that sign-off wrote beside the
# parasitics the round starts from, times its clock in the flow on the parasitics at hand, and moves the setup floor
# and aim by the late difference at SS and the hold floor and aim by the early difference at FF
set window_figures [list $input_setup_floor $input_hold_floor $input_setup_aim $input_hold_aim]
set signoff_timing [file join [file dirname $eco_start_parasitics] timing func]

proc signoff_reference {corner} {
  set path [file join $::signoff_timing $corner sta.tsv]
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "reference" && [lindex $fields 1] eq "core_clk"} {
      close $stream
      return [lindex $fields 2]
    }
  }
  close $stream
  error "no reference register of core_clk in $path"
}
set signoff_references [dict create ss [signoff_reference SS] ff [signoff_reference FF]]

# the early or late arrival of core_clk's rising edge at a register's clock pin, in one scene
proc clock_arrival_at {pin scene bound} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no arrival of core_clk at [get_full_name $pin] in scene $scene: $text"
  }
  return [expr {$bound eq "late" ? $late : $early}]
}

proc calibrate_windows {} {
  set pin [lindex [at_mean_arrival core_clk] 3]
  set shift [dict create]
  foreach {scene bound} {ss late ff early} {
    set signoff_pin [get_pins [dict get $::signoff_references $scene]]
    set signoff_time [clock_arrival_at $signoff_pin $scene $bound]
    set flow_time [clock_arrival_at $pin $scene $bound]
    dict set shift $scene [expr {$signoff_time - $flow_time}]
    puts [format "die input reference, %s clock at %s: sign-off's %s %.2f ps, the flow's %s %.2f ps" $bound $scene \
      [get_full_name $signoff_pin] $signoff_time [get_full_name $pin] $flow_time]
  }
  lassign $::window_figures setup_floor hold_floor setup_aim hold_aim
  set ::input_setup_floor [expr {$setup_floor + [dict get $shift ss]}]
  set ::input_setup_aim [expr {$setup_aim + [dict get $shift ss]}]
  set ::input_hold_floor [expr {$hold_floor - [dict get $shift ff]}]
  set ::input_hold_aim [expr {$hold_aim - [dict get $shift ff]}]
  puts [format "die input windows on the flow's timing: setup floor %.2f ps and aim %.2f ps, hold floor %.2f ps and aim\
    %.2f ps" $::input_setup_floor $::input_setup_aim $::input_hold_floor $::input_hold_aim]
}

proc eco_shortfall {} {
  calibrate_windows
  round_shortfall
}

proc threshold_twin {master} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $master]} {
      return [string range $master 0 end-[string length $from]]$to
    }
  }
  return ""
}

# a die input short of its window first tries its path's buffers and delay cells on their twins of the other threshold
# voltage, every subset of them, which changes no outline and no wire. one still short then tries each of those cells,
# and each pair of them, on every size and threshold voltage of the buffers and delay cells, for the finer steps that
# its narrow window needs. SLVT is offered there: on the parasitics of run 99 it opened the windows that B0's hold
# uncertainty had shut, where the capture registers, already SLVT, had no better variant. hold repair then takes what is left, with the aim as extra uncertainty at those inputs'
# registers.
proc window_cells {} {
  set masters {}
  foreach size {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
    foreach vt {R L SL} {
      lappend masters ${size}_ASAP7_75t_$vt
    }
  }
  return $masters
}

# the port buffers on a die input's path join the search. they are kept from the other repairs, and are held again
# once the windows are set
proc window_path_cells {port} {
  set cells {}
  foreach path [find_timing_paths -from $port -path_delay max -group_path_count 1] {
    foreach point [get_property $path points] {
      set inst [[get_property $point pin] instance]
      if {$inst eq "NULL" || ![get_property $inst is_buffer]} continue
      set name [get_full_name $inst]
      set odb_inst [$::block findInst $name]
      if {$name in $cells || $odb_inst in $::clock_cells || [$odb_inst getPlacementStatus] ne "PLACED"} continue
      if {[$odb_inst isDoNotTouch]} {
        $odb_inst setDoNotTouch 0
        lappend ::window_released $odb_inst
      }
      lappend cells $name
    }
  }
  return $cells
}
set window_released {}

proc twin_swaps {port} {
  set best [window_score $port $::input_setup_aim $::input_hold_aim]
  set cells {}
  foreach name [window_path_cells $port] {
    if {[threshold_twin [cell_master $name]] ne ""} {
      lappend cells $name
    }
  }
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
    set score [window_score $port $::input_setup_aim $::input_hold_aim]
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
  }
  return [llength $choice]
}

proc size_swaps {port} {
  set best [window_score $port $::input_setup_aim $::input_hold_aim]
  set cells [window_path_cells $port]
  set originals {}
  foreach name $cells {
    lappend originals $name [cell_master $name]
  }
  set choice {}
  foreach name $cells {
    foreach master [window_cells] {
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
  for {set i 0} {$floor < 0 && $i < [llength $cells] - 1} {incr i} {
    set first [lindex $cells $i]
    foreach second [lrange $cells [expr {$i + 1}] end] {
      foreach first_master [window_cells] {
        swap_cell $first $first_master
        foreach second_master [window_cells] {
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
  foreach {name master} $choice {
    swap_cell $name $master
  }
  return [expr {[llength $choice] / 2}]
}

proc eco_hold {} {
  set twins 0
  set sizes 0
  set short {}
  foreach port [die_inputs] {
    if {[window_score $port $::input_setup_aim $::input_hold_aim] >= 0} continue
    incr twins [twin_swaps $port]
    if {[window_score $port $::input_setup_aim $::input_hold_aim] < 0} {
      incr sizes [size_swaps $port]
    }
    if {[get_property $port slack_min] < $::input_hold_floor} {
      lappend short $port
    }
  }
  foreach inst $::window_released {
    $inst setDoNotTouch 1
  }
  puts "die input windows: $twins cells swapped to their other threshold voltage, $sizes to other cells,\
    [llength $short] inputs under the hold floor"

  set registers {}
  foreach port $short {
    foreach path [find_timing_paths -from $port -path_delay min -group_path_count 1] {
      lappend registers [get_pins -of_objects [[get_property $path endpoint] instance] -filter is_clock]
    }
  }
  hold_repair $::hold_margin [all_clocks]
  if {[llength $registers]} {
    hold_repair $::input_hold_aim $registers
  }
  set setup_short 0
  set hold_short 0
  foreach port [die_inputs] {
    if {[get_property $port slack_max] < 0} {
      incr setup_short
    }
    if {[get_property $port slack_min] < 0} {
      incr hold_short
    }
  }
  puts "die inputs after the repair: $setup_short miss setup, $hold_short miss hold"
}
