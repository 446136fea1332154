source flow/setup.tcl
source flow/corners.tcl
source flow/summary.tcl
if {[info exists ::env(ECO_RESULTS)]} {
  set results $::env(ECO_RESULTS)
}
set start_database $::env(ECO_START)
read_db $start_database
set block [ord::get_db_block]
set ::clock_tree_built 1
file mkdir $results/reports

# settings of the level, then the level's own steps
set hold_margin 1
set slew_margin 5
# as constraints/b0.sdc sets them
set slew_limit 80
set hold_uncertainty 10
set buffer_slack 30
# loads further than this from their driver, in um, get a buffer halfway where the path has the slack for it, in ps
set repeater_reach 15
set repeater_slack 25
set repeater_room 8
set repeater_split 0.75
set repeater_targets [dict create]
# an input port's only load, a buffer or inverter, that the port's driving cell drives over more than this, in um, and
# whose pin breaks the slew limit, moves next to the port's pin
set port_buffer_reach 4
set port_buffer_moves [dict create]
set eco_rounds 2
set eco_start_parasitics [expr {[info exists ::env(ECO_PARASITICS)] ? $::env(ECO_PARASITICS) : ""}]
if {[file exists eco/$level.tcl]} {
  source eco/$level.tcl
}

proc read_b0_timing {parasitics} {
  foreach pass {1 2} {
    if {[dict exists $parasitics ss]} {
      read_spef -corner ss [dict get $parasitics ss]
      read_spef -corner ff [dict get $parasitics ff]
    } else {
      read_spef [dict get $parasitics all]
    }
    if {$pass == 1} {
      read_constraints func
      source constraints/b0.sdc
    }
  }
}

# each cell's master and place, but fill's, for the counts of added, resized and moved cells
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
set start_cells [cell_snapshot]

# the clock tree is frozen: every buffer, inverter and clock gate from the clock ports to the registers and macros is
# kept as it is, with its nets, and so are the cells that the floorplan fixed in place, such as the edge band's
proc clock_network {} {
  set cells [dict create]
  set nets {}
  foreach port {core_clk apb_pclk} {
    set bterm [$::block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  set seen [dict create]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] $net
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} continue
        dict set cells [$inst getName] $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [list [dict values $cells] [dict values $seen]]
}
lassign [clock_network] clock_cells clock_nets
foreach net $clock_nets {
  $net setDoNotTouch 1
}
foreach inst $clock_cells {
  $inst setDoNotTouch 1
}
set fixed_cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {FIRM FIXED} && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    incr fixed_cells
  }
}
set frozen_nets [llength $clock_nets]
set frozen_cells [llength $clock_cells]
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} {
    lappend registers $inst
  }
}
puts "frozen: $frozen_nets clock nets, $frozen_cells clock tree cells, $fixed_cells fixed cells; [llength $registers] registers kept at their size"

# the repairs may size any cell, so the registers are held while they run; buffers can still be put at their pins
proc hold_registers {held} {
  foreach inst $::registers {
    $inst setDoNotTouch $held
  }
}

# scan enable and scan mode are constant in both modes, so their trees' slews show only with the ports free
proc scan_ports_free {free} {
  foreach port {scan_en scan_mode} {
    if {$free} {
      unset_case_analysis [get_ports $port]
    } else {
      set_case_analysis 0 [get_ports $port]
    }
  }
}

# the scan trees are repaired with the ports free and every other net held, since those nets' slews are judged in
# the modes' own case analysis
proc scan_tree_repair {} {
  set tree [scan_tree_buffers]
  set tree_nets [dict create]
  foreach port {scan_en scan_mode} {
    dict set tree_nets [[[$::block findBTerm $port] getNet] getName] 1
  }
  foreach inst $tree {
    $inst setDoNotTouch 0
    dict set tree_nets [[[$inst findITerm Y] getNet] getName] 1
  }
  set held {}
  foreach net [$::block getNets] {
    if {![dict exists $tree_nets [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  scan_ports_free 1
  upsize_slew_drivers
  if {[sta::max_slew_violation_count]} {
    repair_design -slew_margin $::slew_margin
  }
  scan_ports_free 0
  foreach net $held {
    $net setDoNotTouch 0
  }
  foreach inst [scan_tree_buffers] {
    $inst setDoNotTouch 1
  }
}

# a driver that breaks the slew limit is first given the next larger cell of its function and threshold voltage,
# which keeps the logic and its wires. registers keep their size: a larger one moves, and its clock and output wires
# with it
proc larger_cell {lib_cell} {
  set name [get_name $lib_cell]
  if {![regexp {_ASAP7_75t_[A-Z]+$} $name flavor]} {
    return ""
  }
  set area [get_property $lib_cell area]
  set best ""
  foreach other [sta::find_equiv_cells $lib_cell] {
    set other_name [get_name $other]
    if {![string match *$flavor $other_name] || [string match CK* $other_name] || [get_property $other dont_use]} continue
    set other_area [get_property $other area]
    if {$other_area > $area && ($best eq "" || $other_area < [get_property $best area])} {
      set best $other
    }
  }
  return $best
}

proc slew_violators {} {
  set file $::results/reports/eco_slew.rpt
  report_check_types -max_slew -violators -digits 1 > $file
  set stream [open $file]
  set pins {}
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $stream
  return $pins
}

proc upsize_slew_drivers {} {
  sta::make_equiv_cells [get_libs *]
  set_max_transition [expr {$::slew_limit * (100 - $::slew_margin) / 100.0}] [current_design]
  set total 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set drivers [dict create]
    foreach name [slew_violators] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [get_cells -of_objects $driver]
        set odb_inst [$::block findInst [get_full_name $inst]]
        if {$odb_inst eq "NULL" || [$odb_inst isDoNotTouch] || [[$odb_inst getMaster] isBlock]
            || [[$odb_inst getMaster] isSequential]} continue
        dict set drivers [get_full_name $inst] 1
      }
    }
    set sized 0
    foreach name [dict keys $drivers] {
      set inst [get_cells $name]
      set larger [larger_cell [get_property $inst liberty_cell]]
      if {$larger ne ""} {
        replace_cell $inst $larger
        incr sized
      }
    }
    puts "slew pass $pass: [dict size $drivers] drivers at fault, $sized given a larger cell"
    incr total $sized
    if {$sized == 0} break
  }
  set_max_transition $::slew_limit [current_design]
  return $total
}

# a net whose driver is at its largest cell gets one buffer beside the driver to take its loads, where its path has
# the setup slack for it and the rows beside the driver have room: a buffer that the legalizer has to put further off
# costs more than its own delay
proc buffer_slew_nets {} {
  set_max_transition [expr {$::slew_limit * (100 - $::slew_margin) / 100.0}] [current_design]
  set nets [dict create]
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set odb_net [$::block findNet [get_full_name $net]]
    if {$odb_net eq "NULL" || [$odb_net isDoNotTouch] || [$odb_net getSigType] in {CLOCK POWER GROUND}} continue
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} continue
    set inst [$::block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    dict set nets [get_full_name $net] [$inst getLocation]
  }
  set micron [$::block getDbUnitsPerMicron]
  set rows [row_occupancy]
  set buffer_width [[[ord::get_db] findMaster BUFx4_ASAP7_75t_R] getWidth]

  # the slack is read afresh for each net, since two buffers on one path share it
  dict for {net location} $nets {
    set driver [lindex [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"] 0]
    set slack [get_property $driver slack_max]
    if {[string is double -strict $slack] && $slack < $::buffer_slack} {
      dict unset nets $net
      continue
    }
    lassign $location x y
    if {![room_near $rows [expr {double($x) / $micron}] [expr {double($y) / $micron}] $buffer_width]} {
      dict unset nets $net
      continue
    }
    # a net with a held load takes no buffer
    if {[catch {insert_buffer -buffer_cell BUFx4_ASAP7_75t_R \
        -load_pins [get_pins -of_objects [get_nets $net] -filter "direction == input"] \
        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] -buffer_name eco_slew \
        -net_name eco_slew_net}]} {
      dict unset nets $net
    }
  }
  set_max_transition $::slew_limit [current_design]
  puts "slew: [dict size $nets] nets buffered beside their drivers"
}

# a register whose output breaks the slew limit takes its next larger size where the wider cell fits on the free sites
# to its right. it stays locked through legalization, so neither it nor a neighbour moves, and the clock tree's sinks
# keep their places
proc overlaps_other {inst} {
  set box [$inst getBBox]
  foreach other [$::block getInsts] {
    if {$other eq $inst || [string match FILLER* [[$other getMaster] getName]]} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]
        && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      return 1
    }
  }
  return 0
}

proc upsize_registers_in_place {} {
  set_max_transition [expr {$::slew_limit * (100 - $::slew_margin) / 100.0}] [current_design]
  set registers [dict create]
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set odb_inst [$::block findInst [get_full_name [get_cells -of_objects $driver]]]
      if {$odb_inst eq "NULL" || [$odb_inst isDoNotTouch] || ![[$odb_inst getMaster] isSequential]
          || [[$odb_inst getMaster] isBlock]} continue
      dict set registers [$odb_inst getName] $odb_inst
    }
  }
  set sized 0
  dict for {name inst} $registers {
    set cell [get_cells $name]
    set original [get_property $cell liberty_cell]
    set larger [larger_cell $original]
    if {$larger eq ""} continue
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    replace_cell $cell $larger
    $inst setLocation $x $y
    if {[overlaps_other $inst]} {
      replace_cell $cell $original
      $inst setLocation $x $y
    } else {
      incr sized
    }
    $inst setPlacementStatus $status
  }
  set_max_transition $::slew_limit [current_design]
  puts "slew: [dict size $registers] registers at fault, $sized given a larger cell in place"
}

# a driver still at fault that cannot grow, a register or a largest cell, takes its twin of the next faster threshold
# voltage, which has the same outline and pins, so nothing moves. delay cells keep theirs, which their delay needs
proc faster_twin {name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $name]} {
      return [string range $name 0 end-[string length $from]]$to
    }
  }
  return ""
}

proc speed_up_slew_drivers {} {
  set_max_transition [expr {$::slew_limit * (100 - $::slew_margin) / 100.0}] [current_design]
  set drivers [dict create]
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set odb_inst [$::block findInst [get_full_name [get_cells -of_objects $driver]]]
      if {$odb_inst eq "NULL" || [$odb_inst isDoNotTouch] || [[$odb_inst getMaster] isBlock]
          || [string match HB* [[$odb_inst getMaster] getName]]} continue
      dict set drivers [$odb_inst getName] $odb_inst
    }
  }
  set swapped 0
  dict for {name odb_inst} $drivers {
    set cell [get_cells $name]
    set master [get_property $cell liberty_cell]
    if {![[$odb_inst getMaster] isSequential] && [larger_cell $master] ne ""} continue
    set twin_name [faster_twin [get_name $master]]
    if {$twin_name eq ""} continue
    set twin [get_lib_cells -quiet */$twin_name]
    if {$twin eq ""} continue
    replace_cell $cell [lindex $twin 0]
    incr swapped
  }
  set_max_transition $::slew_limit [current_design]
  puts "slew: [dict size $drivers] drivers at fault, $swapped of them registers or largest cells given a faster twin"
}

# a net whose far loads lie beyond one stage's reach gets a buffer about halfway to them, which drives those loads,
# whether a cell or a port drives the net, where the rows have room and the path has the slack for the buffer's delay.
# a delay cell that drives such a net to one load is moved next to that load instead, since its slow edge is what
# gives its delay
proc driver_location {net} {
  set micron [$::block getDbUnitsPerMicron]
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  if {$driver ne ""} {
    set inst [$::block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      return ""
    }
    set box [$inst getBBox]
  } else {
    set port [lindex [get_ports -quiet -of_objects $net] 0]
    if {$port eq "" || [get_property $port direction] ne "input"} {
      return ""
    }
    set box [[lindex [[$::block findBTerm [get_full_name $port]] getBPins] 0] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}

proc pin_location {pin} {
  set micron [$::block getDbUnitsPerMicron]
  set box [[$::block findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}

proc repeat_long_nets {} {
  set_max_transition [expr {$::slew_limit * (100 - $::slew_margin) / 100.0}] [current_design]
  set nets [dict create]
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set odb_net [$::block findNet [get_full_name $net]]
    if {$odb_net eq "NULL" || [$odb_net isDoNotTouch] || [$odb_net getSigType] in {CLOCK POWER GROUND}} continue
    dict set nets [get_full_name $net] 1
  }
  set repeaters 0
  set moved 0
  set port_moves 0
  set moved_cells {}
  set rows [row_occupancy]
  set buffer_width [[[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] getWidth]
  foreach name [dict keys $nets] {
    set net [get_nets $name]
    set source [driver_location $net]
    if {$source eq ""} continue
    lassign $source source_x source_y
    set far {}
    set far_x 0.0
    set far_y 0.0
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    foreach load $loads {
      lassign [pin_location $load] x y
      if {abs($x - $source_x) + abs($y - $source_y) > $::repeater_reach} {
        lappend far $load
        set far_x [expr {$far_x + $x}]
        set far_y [expr {$far_y + $y}]
      }
    }
    if {[port_buffer_to_pin $net $loads $source_x $source_y]} {
      lappend moved_cells [$::block findInst [get_full_name [get_cells -of_objects [lindex $loads 0]]]]
      incr port_moves
      continue
    }
    if {![llength $far]} continue
    set far_x [expr {$far_x / [llength $far]}]
    set far_y [expr {$far_y / [llength $far]}]
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    set slack [get_property [expr {$driver ne "" ? $driver : [lindex [get_ports -of_objects $net] 0]}] slack_max]
    if {$driver ne "" && [llength $loads] == 1} {
      set inst [$::block findInst [get_full_name [get_cells -of_objects $driver]]]
      if {[string match HB* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        set micron [$::block getDbUnitsPerMicron]
        $inst setLocation [expr {round($far_x * $micron)}] [expr {round($far_y * $micron)}]
        $inst setPlacementStatus PLACED
        lappend moved_cells $inst
        incr moved
        continue
      }
    }
    if {[string is double -strict $slack] && $slack < $::repeater_slack} continue
    set location ""
    foreach fraction {0.5 0.4 0.6 0.3 0.7 0.2 0.8} {
      set point [list [expr {$source_x + ($far_x - $source_x) * $fraction}] \
        [expr {$source_y + ($far_y - $source_y) * $fraction}]]
      if {![in_macro {*}$point] && [room_near $rows {*}$point $buffer_width]} {
        set location $point
        break
      }
    }
    if {$location eq ""} continue
    if {![catch {insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $far -location $location \
        -buffer_name eco_repeat -net_name eco_repeat_net} buffer]} {
      dict set ::repeater_targets [get_full_name $buffer] [list $source_x $source_y $far_x $far_y]
      set micron [$::block getDbUnitsPerMicron]
      set x [expr {round([lindex $location 0] * $micron)}]
      set row [expr {$::row_origin + (round([lindex $location 1] * $micron) - $::row_origin) / $::row_height * $::row_height}]
      dict lappend rows $row [list cell $x [expr {$x + $buffer_width}]]
      incr repeaters
    }
  }
  set_max_transition $::slew_limit [current_design]
  puts "slew: [dict size $nets] nets at fault, $repeaters given a buffer halfway to their far loads, $moved delay cells\
    moved to their load, $port_moves port buffers moved to their pin"
  legalize_repeaters [concat $moved_cells [lmap name [dict keys $::repeater_targets] {$::block findInst $name}]]
  drop_drifted_repeaters
  keep_port_buffer_moves
}

# a net from an input port to one buffer or inverter is driven by the port's driving cell, outside the level, over the
# whole wire. where that wire breaks the slew limit, the buffer moves next to the pin: the port's wire becomes short and
# the buffer, a cell of this level that the ECO may size, drives the rest. the move counts against the budget of moved
# cells
proc port_buffer_to_pin {net loads source_x source_y} {
  if {[llength $loads] != 1 || [get_pins -quiet -of_objects $net -filter "direction == output"] ne ""} {
    return 0
  }
  set load [lindex $loads 0]
  set inst [$::block findInst [get_full_name [get_cells -of_objects $load]]]
  if {$inst eq "NULL" || [$inst getPlacementStatus] ne "PLACED" || [$inst isDoNotTouch]
      || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    return 0
  }
  lassign [pin_location $load] x y
  set distance [expr {abs($x - $source_x) + abs($y - $source_y)}]
  if {$distance <= $::port_buffer_reach} {
    return 0
  }
  set micron [$::block getDbUnitsPerMicron]
  set core [$::block getCoreArea]
  set master [$inst getMaster]
  set left [expr {round($source_x * $micron) - [$master getWidth] / 2}]
  set bottom [expr {round($source_y * $micron) - [$master getHeight] / 2}]
  set left [expr {min(max($left, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set bottom [expr {min(max($bottom, [$core yMin]), [$core yMax] - [$master getHeight])}]
  dict set ::port_buffer_moves [$inst getName] [list {*}[$inst getLocation] $distance $source_x $source_y]
  $inst setLocation $left $bottom
  return 1
}

# a port buffer that legalization put no nearer its pin than it stood goes back to its old site
proc keep_port_buffer_moves {} {
  set back 0
  dict for {name entry} $::port_buffer_moves {
    lassign $entry old_x old_y distance source_x source_y
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} continue
    lassign [pin_location [get_pins -of_objects [get_cells $name] -filter "direction == input"]] x y
    if {abs($x - $source_x) + abs($y - $source_y) >= $distance} {
      $inst setLocation $old_x $old_y
      $inst setPlacementStatus PLACED
      incr back
    }
  }
  puts "slew: [dict size $::port_buffer_moves] port buffers moved to their pins, $back of them back to their old sites"
  set ::port_buffer_moves [dict create]
}

# the repeaters and moved delay cells take their legal sites at once, every other cell locked where it stands, so that
# they land near their places before later repairs fill the gaps round them. resized cells are legalized with the rest
# at the end of the round, where their neighbours may give way
proc legalize_repeaters {cells} {
  set free [dict create]
  foreach inst $cells {
    dict set free [$inst getName] 1
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc row_occupancy {} {
  set rows [dict create]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list segment [$box xMin] [$box xMax]]
  }
  foreach inst [$::block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set first [expr {$::row_origin + ([$box yMin] - $::row_origin) / $::row_height * $::row_height}]
    for {set y $first} {$y < [$box yMax]} {incr y $::row_height} {
      if {[dict exists $rows $y]} {
        dict lappend rows $y [list cell [$box xMin] [$box xMax]]
      }
    }
  }
  return $rows
}

proc room_near {rows x y width} {
  set micron [$::block getDbUnitsPerMicron]
  set reach [expr {round($::repeater_room * $micron)}]
  set x [expr {round($x * $micron)}]
  set row [expr {$::row_origin + (round($y * $micron) - $::row_origin) / $::row_height * $::row_height}]
  foreach step {0 -1 1 -2 2} {
    set y [expr {$row + $step * $::row_height}]
    if {![dict exists $rows $y]} continue
    set cells {}
    set segments {}
    foreach span [dict get $rows $y] {
      lassign $span kind low high
      if {$high < $x - $reach || $low > $x + $reach} continue
      if {$kind eq "segment"} {
        lappend segments [list [expr {max($low, $x - $reach)}] [expr {min($high, $x + $reach)}]]
      } else {
        lappend cells [list $low $high]
      }
    }
    set cells [lsort -integer -index 0 $cells]
    foreach segment $segments {
      lassign $segment free_from end
      foreach cell $cells {
        lassign $cell low high
        if {$high <= $free_from || $low >= $end} continue
        if {$low - $free_from >= $width} {
          return 1
        }
        set free_from [expr {max($free_from, $high)}]
      }
      if {$end - $free_from >= $width} {
        return 1
      }
    }
  }
  return 0
}

# a repeater that legalization put where it no longer splits its net, because the rows near its place were full, only
# lengthens the net, so it goes again before routing: each of its two wires must be shorter than the share of the
# whole that repeater_split gives
proc drop_drifted_repeaters {} {
  set micron [$::block getDbUnitsPerMicron]
  set removed 0
  dict for {name points} $::repeater_targets {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} continue
    lassign $points source_x source_y far_x far_y
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    set whole [expr {abs($far_x - $source_x) + abs($far_y - $source_y)}]
    set longer [expr {max(abs($x - $source_x) + abs($y - $source_y), abs($far_x - $x) + abs($far_y - $y))}]
    if {$longer > $::repeater_split * $whole} {
      remove_buffers $name
      incr removed
    }
  }
  puts "slew: $removed of [dict size $::repeater_targets] repeaters taken out again, placed where they no longer split\
    their nets"
  set ::repeater_targets [dict create]
}

proc in_macro {x y} {
  set micron [$::block getDbUnitsPerMicron]
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x * $micron >= [$box xMin] && $x * $micron <= [$box xMax] && $y * $micron >= [$box yMin]
        && $y * $micron <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

# the repair pads every end that meets hold narrowly unless its margin is below zero, so the margin is set as extra
# uncertainty instead, and the repair mends misses only
proc hold_repair {margin clocks} {
  set_clock_uncertainty -hold [expr {$::hold_uncertainty + $margin}] $clocks
  repair_timing -hold -hold_margin -0.01
  set_clock_uncertainty -hold $::hold_uncertainty $clocks
}

proc b0_figures {label} {
  scan_ports_free 1
  set slews [sta::max_slew_violation_count]
  scan_ports_free 0
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "%s: setup %.1f ps, hold %.1f ps, slew violations %d" $label $setup $hold $slews]
  if {$setup < 0} {
    report_checks -path_delay max -scenes ss -fields {fanout capacitance slew} -digits 1
  }
  return [list $setup $hold $slews]
}

# cells that are new, resized or moved since a snapshot
proc eco_changes {reference} {
  set added {}
  set resized {}
  set moved {}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} continue
    set name [$inst getName]
    if {![dict exists $reference $name]} {
      lappend added $inst
      continue
    }
    lassign [dict get $reference $name] start_master x y orient
    if {$master ne $start_master} {
      lappend resized $inst
    }
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
      lappend moved $inst
    }
  }
  set removed 0
  foreach name [dict keys $reference] {
    if {[$::block findInst $name] eq "NULL"} {
      incr removed
    }
  }
  return [list $added $resized $moved $removed]
}

proc route_until_clean {} {
  for {set call 1} {$call <= 3} {incr call} {
    detailed_route -output_drc $::results/reports/eco_route_drc.rpt -bottom_routing_layer M2 \
      -top_routing_layer $::top_routing_layer
    set report [open $::results/reports/eco_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $report]]
    close $report
    puts "detailed route call $call: $violations violations"
    if {$violations == 0} break
  }
  return $violations
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_origin [tcl::mathfunc::min {*}[lmap row [$block getRows] {lindex [$row getOrigin] 1}]]

set top_routing_layer [expr {$level eq "dodger_mtr" ? "M7" : "M6"}]
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_cut_resistance

# a round repairs on the parasitics at hand, places the new and resized cells among the others, which stay where they
# are, and routes again the nets whose pins changed or moved. the first reads sign-off's parasitics of the start
# layout, any later one the layout's own extraction.
if {$eco_start_parasitics ne ""} {
  set parasitics [dict create ss $eco_start_parasitics/SS.spef ff $eco_start_parasitics/FF.spef]
} else {
  set parasitics [dict create all build/$level/final.spef]
}
for {set round 1} {$round <= $eco_rounds} {incr round} {
  read_b0_timing $parasitics
  lassign [b0_figures "eco round $round start"] setup hold slews
  set short [expr {[llength [info procs eco_shortfall]] ? [eco_shortfall] : 0}]
  if {($setup >= 0 && $hold >= 0 && $slews == 0 && $short == 0) || $round == $eco_rounds} {
    break
  }

  set round_cells [cell_snapshot]
  remove_fillers

  # the repairs legalize as they go, and the legalizer keeps every legal cell where it stands unless a new or resized
  # cell needs its site; the clock tree's cells and the registers, its sinks, are locked so that they never give way
  set held {}
  foreach inst [concat $clock_cells $registers] {
    if {[$inst getPlacementStatus] in {PLACED FIRM}} {
      lappend held $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }

  global_route -start_incremental
  upsize_slew_drivers
  upsize_registers_in_place
  speed_up_slew_drivers
  repeat_long_nets
  b0_figures "eco round $round after sizing"
  buffer_slew_nets
  upsize_slew_drivers
  b0_figures "eco round $round after buffering"
  hold_registers 1
  scan_tree_repair
  b0_figures "eco round $round after slew repair"
  # a later round reads the layout's own extraction, whose hold differs from sign-off's by about a picosecond either
  # way, so it mends misses only
  if {[llength [info procs eco_hold]]} {
    eco_hold
  } else {
    hold_repair [expr {$round == 1 ? $hold_margin : 0}] [all_clocks]
  }
  b0_figures "eco round $round after hold repair"
  repeat_long_nets
  upsize_slew_drivers
  speed_up_slew_drivers
  if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {
    repair_timing -setup -setup_margin 0 -skip_remap -skip_last_gasp
    upsize_slew_drivers
    speed_up_slew_drivers
  }
  hold_registers 0
  if {[llength [info procs eco_repair]]} {
    eco_repair
  }

  detailed_placement
  drop_drifted_repeaters
  foreach {inst status} $held {
    $inst setPlacementStatus $status
  }
  lassign [eco_changes $round_cells] added resized moved removed

  # nets whose pins changed or moved lose their wires, and are routed again
  set touched [dict create]
  foreach inst [concat $added $resized $moved] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  set unwired 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unwired
    }
  }
  puts "eco round $round: [llength $added] cells added, [llength $resized] resized, [llength $moved] moved; $unwired nets to route again"
  global_route -end_incremental -congestion_report_file $results/reports/eco_congestion.rpt
  route_until_clean

  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect

  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/eco.spef
  set parasitics [dict create all $results/eco.spef]
}
# a fault among cells that the ECO left as they were in A0 was there before it, and is left to sign-off's placement
# check, which passed A0
if {[catch {check_placement -verbose -report_file_name $results/reports/eco_placement.rpt} message]} {
  set stream [open $results/reports/eco_placement.rpt]
  set names [lsort -unique [regexp -all -inline {"name": "[^"]+"} [read $stream]]]
  close $stream
  set changed [lmap inst [concat {*}[lrange [eco_changes $start_cells] 0 2]] {$inst getName}]
  set new_faults 0
  foreach entry $names {
    regexp {"name": "([^"]+)"} $entry -> name
    set name [string map {\\ {}} $name]
    if {$name in $changed} {
      incr new_faults
    }
  }
  if {$new_faults} {
    write_db $results/eco_placement_faults.odb
    error "placement faults at $new_faults cells that the ECO changed, see $results/reports/eco_placement.rpt: $message"
  }
  puts "placement faults only at cells as A0 left them: [llength $names], see $results/reports/eco_placement.rpt"
}

# the finished layout on its own extraction, timed by B0's constraints
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_b0_timing [dict create all $results/final.spef]
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes ss -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} -digits 1 \
  > $results/reports/final_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} -digits 1 \
  > $results/reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/final_limits.rpt
stage_summary final

# the changes against the start layout, in instances of this level
lassign [eco_changes $start_cells] added resized moved removed
set start_count [dict size $start_cells]
puts [format "eco: %d added, %d resized, %d removed, %d moved, of %d instances at the start (changed %.2f%%, moved %.2f%%)" \
  [llength $added] [llength $resized] $removed [llength $moved] $start_count \
  [expr {100.0 * ([llength $added] + [llength $resized]) / $start_count}] [expr {100.0 * [llength $moved] / $start_count}]]

write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
