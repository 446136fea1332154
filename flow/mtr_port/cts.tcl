# the read data registers are drawn to the SRAM block, up to 115 um from their crossbar pins, and their output paths
# miss once the tree's derates count. every registered output moves to its pin before the tree is built, with the hold
# multiplexer in front of it, so that the SRAM read, which has most of the cycle, takes the wire.
set core [$block getCoreArea]

# the cell that drives a net, and the buffers and inverters passed on the way to it
proc driver_behind {net} {
  set passed {}
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list "" $passed]
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[[$driver getMaster] isSequential] || [llength $inputs] != 1} {
      return [list $driver $passed]
    }
    lappend passed $driver
    set net [[lindex $inputs 0] getNet]
  }
  return [list "" $passed]
}

set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  lassign [driver_behind [$bterm getNet]] register cells
  if {$register eq "" || ![[$register getMaster] isSequential]} continue

  # a multiplexer that feeds the register's own output back holds its value, and stays beside it
  lassign [driver_behind [[$register findITerm D] getNet]] hold passed
  if {$hold ne "" && ![[$hold getMaster] isSequential]} {
    foreach iterm [$hold getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      lassign [driver_behind [$iterm getNet]] source feedback
      if {$source eq $register} {
        lappend cells $hold {*}$passed {*}$feedback
        break
      }
    }
  }

  set pin [$bterm getBBox]
  foreach cell [linsert $cells 0 $register] {
    set master [$cell getMaster]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $cell setLocation $x $y
  }
  incr moved
}
puts "registered outputs moved to their pins: $moved"
detailed_placement
