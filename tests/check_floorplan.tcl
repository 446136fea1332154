set level $::env(LEVEL)
set stage $::env(STAGE)
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}
set failures 0

proc check {ok text} {
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {$value / 1000.0}]
}

# a setting as the flow scripts write it: set NAME VALUE
proc setting {file name} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp "\nset $name (\[^\n\]+)" "\n$text" -> value]} {
    error "$file sets no $name"
  }
  return $value
}

proc package_value {name} {
  set channel [open rtl/mtr_pkg.sv]
  set text [read $channel]
  close $channel
  regexp "localparam int $name = (\\d+);" $text -> value
  return $value
}

set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set partition [expr {$level ne "dodger_mtr"}]

# settings
set top_layer [expr {$partition ? "M6" : "M7"}]
check [expr {[setting flow/$level/floorplan.tcl top_routing_layer] eq $top_layer}] "flow routes $level up to $top_layer"
check [expr {[setting flow/die.tcl channel] <= 12.0}] "channel setting at most 12 um"
check [expr {[setting flow/die.tcl edge_band] >= 25.0}] "edge band setting at least 25 um"
set targets {mtr_port 0.63 mtr_crossbar 0.60}
if {[dict exists $targets $level]} {
  check [expr {[setting flow/$level/floorplan.tcl utilization] == [dict get $targets $level]}] \
    "starting utilization setting [dict get $targets $level]"
}

# routing layers of the database and of every pin
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
check [expr {$lowest eq "M2" && $highest eq $top_layer}] "signal routing layers $lowest to $highest"

proc pin_box {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc pin_layer {bterm} {
  return [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
}

proc side_of {bterm} {
  lassign [pin_box $bterm] x0 y0 x1 y1
  set die [$::block getDieArea]
  if {$y1 == [$die yMax]} { return top }
  if {$y0 == [$die yMin]} { return bottom }
  if {$x0 == [$die xMin]} { return left }
  if {$x1 == [$die xMax]} { return right }
  return inside
}

set signal_layers [expr {$partition ? {M3 M4 M5} : {M4 M5 M6 M7}}]
set wrong_layer {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    lappend wrong_layer "[$bterm getName] unplaced"
  } elseif {[pin_layer $bterm] ni $signal_layers} {
    lappend wrong_layer "[$bterm getName] [pin_layer $bterm]"
  }
}
check [expr {[llength $wrong_layer] == 0}] "signal pins on $signal_layers [lrange $wrong_layer 0 3]"
if {$stage eq "placed" && $partition} {
  set supply_layers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
  check [expr {[lsort -unique $supply_layers] eq "M6"}] "supply pins on M6 ([lsort -unique $supply_layers])"
}

# pin sides
set edges {north east south west}
set die_sides {north top east right south bottom west left}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side [side_of $bterm]
  lassign [pin_box $bterm] x0 y0 x1 y1
  set x [microns [expr {($x0 + $x1) / 2}]]
  set y [microns [expr {($y0 + $y1) / 2}]]
  set expected ""
  if {$level eq "mtr_port"} {
    if {[string match array_* $name]} {
      set expected top
    } elseif {[string match local_* $name]} {
      set expected left
    } elseif {[regexp {^(xbar_|credit_)} $name]} {
      set expected bottom
    } elseif {$name eq "core_clk"} {
      set expected right
      if {abs($y - $die_height / 2) > 0.1 * $die_height} {
        lappend misplaced "$name not in the middle of the inner side"
      }
    } else {
      set expected bottom
      if {$x > 0.2 * $die_width} {
        lappend misplaced "$name not at the outer end"
      }
    }
  } elseif {$level eq "mtr_crossbar"} {
    if {[regexp {^(in|out)_(valid|data|stream|last|mask|retire|credit|credit_stream)\[(\d+)\]$} $name -> direction signal index]} {
      set bits [dict get {valid 1 data 256 stream 6 last 1 mask 8 retire 1 credit 1 credit_stream 6} $signal]
      set edge [lindex $edges [expr {($index / $bits) % 4}]]
    } elseif {[regexp {^credit_(north|east|south|west)_} $name -> edge]} {
    } elseif {$name eq "core_clk"} {
      set edge clock
    } else {
      set edge control
    }
    if {$edge in {north east}} {
      set expected [expr {$side in {left right} && $y > $die_height / 2 ? $side : "top"}]
    } elseif {$edge in {south west}} {
      set expected [expr {$side in {left right} && $y < $die_height / 2 ? $side : "bottom"}]
    } elseif {$edge eq "clock"} {
      set expected top
      if {abs($x - $die_width / 2) > 0.1 * $die_width} {
        lappend misplaced "$name not in the middle"
      }
    } else {
      set expected left
    }
  } else {
    if {[regexp {^(array|local)_(north|east|south|west)_} $name -> kind edge]} {
      set expected [dict get $die_sides $edge]
    } else {
      set expected left
      if {$y < $die_height / 3 || $y > 2 * $die_height / 3} {
        lappend misplaced "$name not in the middle of the west edge"
      }
    }
  }
  if {$side ne $expected} {
    lappend misplaced "$name on $side"
  }
}
check [expr {[llength $misplaced] == 0}] "pin sides [lrange $misplaced 0 3]"

# feedthroughs of the port run straight from the crossbar side to the array side
if {$level eq "mtr_port"} {
  set crooked {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^array_out_(.*)$} [$bterm getName] -> rest]} continue
    set partner [$block findBTerm xbar_array_out_$rest]
    if {[lindex [pin_box $bterm] 0] != [lindex [pin_box $partner] 0] || [pin_layer $bterm] ne [pin_layer $partner]} {
      lappend crooked [$bterm getName]
    }
  }
  check [expr {[llength $crooked] == 0}] "array feedthrough pins face their crossbar pins [lrange $crooked 0 3]"
}

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  check [expr {[$inst getPlacementStatus] in {FIRM FIXED LOCKED}}] "$name fixed"
  check [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] \
    && [$box yMax] <= [$core yMax]}] "$name inside the core"
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      check 0 "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

if {$level eq "mtr_port"} {
  # SRAM pins face the inner side of the partition, read data toward the crossbar side
  foreach inst $macros {
    set box [$inst getBBox]
    set write [[$inst findITerm wclk] getBBox]
    set read [[$inst findITerm {rdata_out[0]}] getBBox]
    check [expr {[$write xMin] > ([$box xMin] + [$box xMax]) / 2 && [$read yMin] < [$write yMin]}] \
      "[$inst getName] ([$inst getOrient]) pins face the inner side, read data low"
  }
} elseif {$level eq "dodger_mtr"} {
  set orientations {u_port_north {R0 0 1} u_port_east {MY 1 1} u_port_west {MX 0 0} u_port_south {R180 1 0}}
  dict for {name expected} $orientations {
    lassign $expected orientation east north
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set centre_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set centre_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    check [expr {[$inst getOrient] eq $orientation && ($centre_x > $die_width / 2) == $east \
      && ($centre_y > $die_height / 2) == $north}] "$name [$inst getOrient] in its corner"
  }
  set crossbar [[$block findInst u_crossbar] getBBox]
  set offset_x [microns [expr {([$crossbar xMin] + [$crossbar xMax]) / 2}]]
  set offset_y [microns [expr {([$crossbar yMin] + [$crossbar yMax]) / 2}]]
  check [expr {[[$block findInst u_crossbar] getOrient] eq "R0" && abs($offset_x - $die_width / 2) < 1 \
    && abs($offset_y - $die_height / 2) < 1}] "u_crossbar R0 at the die centre"
  check [expr {abs($die_width - $die_height) < 0.001}] "die square ($die_width x $die_height)"

  # channels between facing partitions
  proc gap {a b axis} {
    set a [[$::block findInst $a] getBBox]
    set b [[$::block findInst $b] getBBox]
    return [expr {$axis eq "x" ? [microns [expr {[$b xMin] - [$a xMax]}]] : [microns [expr {[$b yMin] - [$a yMax]}]]}]
  }
  foreach {a b axis} {u_port_north u_port_east x u_port_west u_port_south x u_crossbar u_port_north y \
    u_port_west u_crossbar y} {
    set width [gap $a $b $axis]
    check [expr {$width > 0 && $width <= 12.0}] [format "channel %s to %s %.3f um" $a $b $width]
  }
}

# keep-outs: no rows in the macro halos, no cells there, and whitespace beside the SRAM pins
set halo [setting flow/die.tcl row_halo]
set halo_dbu [expr {round($halo * 1000) - 1}]
proc near_macro {box} {
  foreach inst $::macros {
    set m [$inst getBBox]
    if {[$box xMin] < [$m xMax] + $::halo_dbu && [$m xMin] - $::halo_dbu < [$box xMax] \
      && [$box yMin] < [$m yMax] + $::halo_dbu && [$m yMin] - $::halo_dbu < [$box yMax]} {
      return [$inst getName]
    }
  }
  return ""
}
set intruders {}
foreach row [$block getRows] {
  set macro [near_macro [$row getBBox]]
  if {$macro ne ""} {
    lappend intruders "[$row getName] at $macro"
  }
}
check [expr {[llength $intruders] == 0}] "no rows within $halo um of a macro [lrange $intruders 0 3]"
if {$stage eq "placed"} {
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set macro [near_macro [$inst getBBox]]
    if {$macro ne ""} {
      lappend intruders "[$inst getName] at $macro"
    }
  }
  check [expr {[llength $intruders] == 0}] "no cells within $halo um of a macro [lrange $intruders 0 3]"
}
set partial {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    lappend partial [$blockage getBBox]
  }
}
if {$level eq "mtr_port"} {
  foreach inst $macros {
    set pins [[$inst findITerm wclk] getBBox]
    set found 0
    foreach box $partial {
      if {[$box xMin] >= [$pins xMax] && [$box xMin] <= [$pins xMax] + 2 * $halo_dbu && [$box yMin] < [$pins yMax] \
        && [$box yMax] > [$pins yMin]} {
        set found 1
      }
    }
    check $found "whitespace beside the pins of [$inst getName]"
  }
}

# utilization: cells and macros over the core, taps left out
set cells 0.0
set taps 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[string match TAPCELL* [$master getName]]} {
    set taps [expr {$taps + $area}]
  } else {
    set cells [expr {$cells + $area}]
  }
}
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set utilization [expr {100 * $cells / $core_area}]
if {$stage eq "start" && [dict exists $targets $level]} {
  set target [expr {100 * [dict get $targets $level]}]
  check [expr {abs($utilization - $target) <= 1.0}] [format "starting utilization %.1f%% (target %.0f%%)" $utilization $target]
} else {
  check [expr {$utilization <= 85.0}] [format "utilization %.1f%% with %.1f%% of taps" $utilization [expr {100 * $taps / $core_area}]]
}

# scan chains, traced from each scan_in port through buffers to the scan_out port of the same index
set inverters {^(INV|CKINV)}
set repeaters {^(BUF|HB[0-9]|INV|CKINV)}
proc loads_through_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp $::repeaters [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend found [list pin [[$iterm getMTerm] getName] $inst]
      }
    }
  }
  return $found
}

# the driver behind buffers and inverter pairs; an odd number of inverters is named in the result
proc source_through_buffers {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inverted]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set name [[$driver getMaster] getName]
    if {![regexp $::repeaters $name]} {
      return [list pin $driver $inverted]
    }
    if {[regexp $::inverters $name]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  set falling [string match SDFL* [[$inst getMaster] getName]]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return "[$bterm getName] [expr {$falling ? "fall" : "rise"}]"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set name [[$driver getMaster] getName]
    if {[regexp $::inverters $name]} {
      set falling [expr {!$falling}]
    }
    set input [$driver findITerm [expr {[string match ICG* $name] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      return "unknown, behind [$driver getName]"
    }
    set net [$input getNet]
  }
  return unknown
}

if {$stage eq "placed"} {
  set chains_expected [dict get {mtr_port PORT_SCAN_CHAINS mtr_crossbar CROSSBAR_SCAN_CHAINS dodger_mtr TOP_SCAN_CHAINS} $level]
  set chains_expected [package_value $chains_expected]
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      incr scan_flops
    }
  }
  set chains 0
  set stitched 0
  set seen [dict create]
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      check 0 "scan_in\[$index\] drives nothing"
      continue
    }
    set loads [loads_through_buffers $net]
    if {[llength $loads] == 1 && [lindex $loads 0 0] eq "pin" && [[[lindex $loads 0 2] getMaster] isBlock]} continue
    set chain {}
    set domains {}
    set end ""
    while {1} {
      set next {}
      foreach load $loads {
        if {([lindex $load 0] eq "port" && [string match scan_out* [lindex $load 1]]) || [lindex $load 1] eq "SI"} {
          lappend next $load
        }
      }
      if {[llength $next] != 1} {
        set end "a branch of [llength $next] ways"
        break
      }
      set next [lindex $next 0]
      if {[lindex $next 0] eq "port"} {
        set end [lindex $next 1]
        break
      }
      set inst [lindex $next 2]
      if {[dict exists $seen [$inst getName]]} {
        set end "a loop at [$inst getName]"
        break
      }
      dict set seen [$inst getName] 1
      lappend chain $inst
      lappend domains [clock_domain $inst]
      if {[source_through_buffers [[$inst findITerm SE] getNet]] ne {port scan_en 0}} {
        set end "[$inst getName], whose SE is not on scan_en"
        break
      }
      set loads [loads_through_buffers [[$inst findITerm QN] getNet]]
    }
    incr chains
    incr stitched [llength $chain]
    set domains [lsort -unique $domains]
    check [expr {$end eq "scan_out\[$index\]" && [llength $chain] <= 800 && [llength $domains] == 1}] \
      "scan chain $index: [llength $chain] flops, $domains, ends at $end"

    # the last flop is no synchronizer's first stage: its data comes from its own clock domain
    if {[llength $chain]} {
      set driver [source_through_buffers [[[lindex $chain end] findITerm D] getNet]]
      set master [expr {[lindex $driver 0] eq "pin" ? [[lindex $driver 1] getMaster] : ""}]
      if {$master ne "" && [$master isSequential] && ![$master isBlock]} {
        set clock [lindex [clock_domain [lindex $driver 1]] 0]
        check [expr {$clock eq [lindex $domains 0 0]}] "scan chain $index ends on no synchronizer (data from $clock)"
      }
    }
  }
  check [expr {$chains == $chains_expected}] "$chains scan chains of this level, $chains_expected in the package"
  check [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flops in chains"
}

puts "[expr {$failures ? "FLOORPLAN CHECK FAIL" : "FLOORPLAN CHECK PASS"}] $level $stage: $failures failed"
exit [expr {$failures ? 1 : 0}]
