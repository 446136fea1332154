set top_routing_layer M7
set die_side {north top east right south bottom west left}
set die_layers {top {M5 M7} bottom {M5 M7} left {M4 M6} right {M4 M6}}

# die and partitions
set port [$db findMaster mtr_port]
set crossbar [$db findMaster mtr_crossbar]
set plan [die_plan [expr {[$port getWidth] / 1000.0}] [expr {[$port getHeight] / 1000.0}] \
  [expr {[$crossbar getWidth] / 1000.0}] [expr {[$crossbar getHeight] / 1000.0}]]
set die [dict get $plan die]
puts [format "die %.3f x %.3f um" $die $die]
outline $die $die
make_level_tracks

foreach name {u_port_north u_port_east u_port_west u_port_south u_crossbar} {
  lassign [dict get $plan $name] x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

proc box_of {name} {
  set box [[$::block findInst $name] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / 1000.0}}]
}

# channels stay open: a blockage there pushes the repair buffers of the crossing nets out round the partitions
proc gap {from to} {
  lassign [box_of $from] x0 y0 x1 y1
  lassign [box_of $to] u0 v0 u1 v1
  return [expr {$u0 > $x1 ? $u0 - $x1 : $v0 - $y1}]
}
puts [format "channels: %.3f and %.3f um between the port columns, %.3f and %.3f um above and below the crossbar" \
  [gap u_port_north u_port_east] [gap u_port_west u_port_south] [gap u_crossbar u_port_north] [gap u_port_west u_crossbar]]

# die pins of each link face their partner pin on the port copy, or turn the corner of the edge band to reach it
proc partner_side {pin_box inst_box} {
  lassign $pin_box x y
  lassign $inst_box x0 y0 x1 y1
  set gaps [list [expr {abs($y - $y1)}] top [expr {abs($y - $y0)}] bottom [expr {abs($x - $x0)}] left [expr {abs($x - $x1)}] right]
  return [lindex [lsort -real -stride 2 -index 0 $gaps] 1]
}

set groups [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(array|local)_(north|east|south|west)_(.*)$} $name -> kind edge rest]} continue
  set inst u_port_$edge
  set iterm [[$block findInst $inst] findITerm ${kind}_$rest]
  set box [$iterm getBBox]
  set centre [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
  set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
  dict lappend groups "$kind $edge" [list $name $centre [partner_side $centre [box_of $inst]] $layer]
}

set pins {}
dict for {key members} $groups {
  lassign $key kind edge
  set side [dict get $die_side $edge]
  set layers [dict get $die_layers $side]
  lassign [box_of u_port_$edge] x0 y0 x1 y1
  set partner [lindex $members 0 2]
  if {$partner eq $side} {
    foreach member $members {
      lassign $member name centre partner layer
      set along [lindex $centre [expr {$side in {top bottom} ? 0 : 1}]]
      set layer [expr {$layer eq "M3" ? "M7" : $layer}]
      lappend pins [list $name $side $along $layer]
    }
    continue
  }

  # corner turn: the die pin nearest the die corner takes the partner pin farthest from the partition's corner
  set corner_x [expr {$partner eq "left" || $side eq "left" ? $x0 : $x1}]
  set corner_y [expr {$partner eq "bottom" || $side eq "bottom" ? $y0 : $y1}]
  set ranked {}
  foreach member $members {
    lassign $member name centre
    lassign $centre x y
    lappend ranked [list $name [expr {abs($x - $corner_x) + abs($y - $corner_y)}]]
  }
  set ranked [lsort -real -decreasing -index 1 $ranked]
  if {$side in {top bottom}} {
    set start [expr {$corner_x < $die / 2 ? $corner_margin : $die - $corner_margin}]
  } else {
    set start [expr {$corner_y < $die / 2 ? $corner_margin : $die - $corner_margin}]
  }
  set direction [expr {$start < $die / 2 ? 1 : -1}]
  foreach pin [spread [lmap member $ranked {lindex $member 0}] $start [pin_pitch $layers $die_pin_use] $direction $layers] {
    lassign $pin name along layer
    lappend pins [list $name $side $along $layer]
  }
}

# APB, clocks, resets and scan at the middle of the west edge
set control_pins [concat [interleave apb_paddr] [interleave apb_pwdata] apb_psel apb_penable apb_pwrite \
  apb_pready apb_pslverr [interleave apb_prdata] apb_presetn apb_pclk core_clk core_rst_n scan_en scan_mode \
  [interleave {scan_in scan_out}]]
set pitch [pin_pitch {M4 M6} $die_pin_use]
foreach pin [spread $control_pins [expr {$die / 2 + [llength $control_pins] * $pitch / 2}] $pitch -1 {M4 M6}] {
  lassign $pin name along layer
  lappend pins [list $name left $along $layer]
}
place_pin_list $pins

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a side: [lrange $unplaced 0 20]"
}
