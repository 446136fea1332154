# edge registers stand next to their die pins, fixed before the timing-driven placement. where an array link turns a
# corner of the edge band, its registers stand in the band beside their partition pins instead, so that the corner
# carries wires alone. the array ports' die budget leaves 410 ps for that wire, the local ports' only 240 ps, so local
# links keep their registers at the die pins and turn in the cycle after them.
set register_inset 1.0
set turn_register_gap 5.0
set turn_at_partition {array}

# the registers that take the local inputs are SLVT: their setup time is 15 ps shorter at SS than in RVT, for 1 ps more
# hold at FF, and the local inputs' window (hold at FF against setup at SS, both counted from the derated latency)
# needs that room for their hold cells
set fast_capture {local}

# the registers of neighbouring pins stand in four columns at different depths of the band, so that each column keeps
# room for the hold cells of its die inputs
set register_columns 4
set column_step 3.0

# the register behind a die pin, and the cells between them: buffers, the Q inverter, the reset gate
proc edge_cells {bterm} {
  set net [$bterm getNet]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set cells {}
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$input == [$iterm isOutputSignal]} continue
      if {[[$inst getMaster] isSequential]} {
        if {!$input || [[$iterm getMTerm] getName] eq "D"} {
          return [linsert $cells 0 $inst]
        }
        continue
      }
      lappend cells $inst
      foreach other [$inst getITerms] {
        if {$input ? [$other isOutputSignal] : ([$other isInputSignal] && [$other getNet] ne "NULL")} {
          set next [$other getNet]
        }
      }
    }
    set net $next
  }
  return {}
}

# for a die pin whose partition pin faces another side than the die pin's, a point in the band outside that partition
# pin; empty where the two face each other
proc turned_partner {name} {
  if {![regexp {^(array|local)_(north|east|south|west)_(.*)$} $name -> kind edge rest] || $kind ni $::turn_at_partition} {
    return {}
  }
  set inst [$::block findInst u_port_$edge]
  set iterm [$inst findITerm ${kind}_$rest]
  if {$iterm eq "NULL"} {
    return {}
  }
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set box [$inst getBBox]
  set gap [expr {round($::turn_register_gap * 1000)}]
  set sides [list [expr {abs($y - [$box yMax])}] top [expr {abs($y - [$box yMin])}] bottom \
    [expr {abs($x - [$box xMin])}] left [expr {abs($x - [$box xMax])}] right]
  set partner [lindex [lsort -real -stride 2 -index 0 $sides] 1]
  set die [$::block getDieArea]
  set bterm [$::block findBTerm $name]
  set pin_box [$bterm getBBox]
  set die_side [lindex [lsort -real -stride 2 -index 0 [list \
    [expr {[$die yMax] - [$pin_box yMax]}] top [expr {[$pin_box yMin] - [$die yMin]}] bottom \
    [expr {[$pin_box xMin] - [$die xMin]}] left [expr {[$die xMax] - [$pin_box xMax]}] right]] 1]
  if {$partner eq $die_side} {
    return {}
  }
  switch $partner {
    top { return [list $x [expr {[$box yMax] + $gap}] 0 1] }
    bottom { return [list $x [expr {[$box yMin] - $gap}] 0 -1] }
    left { return [list [expr {[$box xMin] - $gap}] $y -1 0] }
    right { return [list [expr {[$box xMax] + $gap}] $y 1 0] }
  }
}

# the inward direction from a die pin
proc inward {bterm} {
  set die [$::block getDieArea]
  set box [$bterm getBBox]
  set sides [list [expr {[$die yMax] - [$box yMax]}] {0 -1} [expr {[$box yMin] - [$die yMin]}] {0 1} \
    [expr {[$box xMin] - [$die xMin]}] {1 0} [expr {[$die xMax] - [$box xMax]}] {-1 0}]
  return [lindex [lsort -real -stride 2 -index 0 $sides] 1]
}

# a rough placement first gives every cell a place, so that legalizing the registers moves nothing else far
global_placement -skip_nesterov_place
set die [$block getDieArea]
set pinned {}
set missing 0
set turned 0
set column 0
set swapped 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(array|local)_} [$bterm getName]]} continue
  set cells [edge_cells $bterm]
  if {![llength $cells]} {
    incr missing
    continue
  }
  if {[$bterm getIoType] eq "INPUT" && [lindex [split [$bterm getName] _] 0] in $fast_capture} {
    set register [lindex $cells 0]
    regsub {_ASAP7_75t_(R|L)$} [[$register getMaster] getName] {_ASAP7_75t_SL} fast
    $register swapMaster [[ord::get_db] findMaster $fast]
    incr swapped
  }
  set box [$bterm getBBox]
  set inset [expr {round($register_inset * 1000)}]
  set depth [expr {round(($register_inset + ($column % $register_columns) * $column_step) * 1000)}]
  incr column
  lassign [inward $bterm] dx dy
  set target [list [expr {([$box xMin] + [$box xMax]) / 2 + $dx * $depth}] \
    [expr {([$box yMin] + [$box yMax]) / 2 + $dy * $depth}]]
  set turn [turned_partner [$bterm getName]]
  if {[llength $turn]} {
    lassign $turn x y dx dy
    set target [list [expr {$x + $dx * $depth}] [expr {$y + $dy * $depth}]]
    incr turned
  }
  foreach cell $cells {
    lassign $target x y
    set x [expr {min(max($x, [$die xMin] + $inset), [$die xMax] - $inset - [[$cell getMaster] getWidth])}]
    set y [expr {min(max($y, [$die yMin] + $inset), [$die yMax] - $inset - [[$cell getMaster] getHeight])}]
    $cell setLocation $x $y
    lappend pinned $cell
  }
}
puts "edge registers and their gates moved to their pins: [llength $pinned], of them beside a partition pin round a corner: $turned, die pins without a register found: $missing"
puts "local input registers in SLVT: $swapped"
detailed_placement
foreach cell $pinned {
  $cell setPlacementStatus FIRM
}
