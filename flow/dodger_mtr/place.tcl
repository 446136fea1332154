# edge registers stand next to their die pins, fixed before the timing-driven placement so that the corner turns
# fall in the cycle after them
set register_inset 1.0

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

# a rough placement first gives every cell a place, so that legalizing the registers moves nothing else far
global_placement -skip_nesterov_place
set die [$block getDieArea]
set pinned {}
set missing 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(array|local)_} [$bterm getName]]} continue
  set cells [edge_cells $bterm]
  if {![llength $cells]} {
    incr missing
    continue
  }
  set box [$bterm getBBox]
  set inset [expr {round($register_inset * 1000)}]
  foreach cell $cells {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$die xMin] + $inset), [$die xMax] - $inset - [[$cell getMaster] getWidth])}]
    set y [expr {min(max($y, [$die yMin] + $inset), [$die yMax] - $inset - [[$cell getMaster] getHeight])}]
    $cell setLocation $x $y
    lappend pinned $cell
  }
}
puts "edge registers and their gates moved to their pins: [llength $pinned], die pins without a register found: $missing"
detailed_placement
foreach cell $pinned {
  $cell setPlacementStatus FIRM
}
