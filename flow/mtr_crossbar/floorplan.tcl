set utilization 0.60
set top_routing_layer M6
set edges {north east south west}

# outline: as tall as the centre-line crossing needs, as wide as the cells need at the utilization
set crossing [llength [concat [bus_bits in_data] [bus_bits in_stream] [bus_bits in_last]]]
set height [expr {ceil([crossbar_height $crossing] / 0.27) * 0.27}]
set area [expr {$cell_area / $utilization}]
set width [expr {ceil($area / ($height - 2 * $core_margin) / 0.054) * 0.054 + 2 * $core_margin}]
puts [format "crossbar outline: %.1f um2 at %.0f%%, %.3f x %.3f um" $area [expr {100 * $utilization}] $width $height]
outline $width $height
make_level_tracks

# where the port copies stand, from the port's own outline and pins
read_lef $build/mtr_port/floorplan.lef
set port [$db findMaster mtr_port]
set port_width [expr {[$port getWidth] / 1000.0}]
set port_height [expr {[$port getHeight] / 1000.0}]
set plan [die_plan $port_width $port_height $width $height]
lassign [dict get $plan u_crossbar] crossbar_x crossbar_y
puts [format "die %.3f um, crossbar at %.3f %.3f" [dict get $plan die] $crossbar_x $crossbar_y]

proc port_pin {name} {
  set mterm [$::port findMTerm $name]
  if {$mterm eq "NULL"} {
    error "mtr_port has no pin $name"
  }
  set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  return [list [expr {([$shape xMin] + [$shape xMax]) / 2000.0}] [[$shape getTechLayer] getName]]
}

# each crossbar pin faces its partner on the port copy, found by the top's naming of the buses
set width_of {valid 1 data 256 stream 6 last 1 mask 8 retire 1 credit 1 credit_stream 6}
set pins {}
set overflow {}
set free {}
set side_pitch [pin_pitch {M3 M5} $pin_use_top_bottom]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(in|out)_(valid|data|stream|last|mask|retire|credit|credit_stream)\[(\d+)\]$} $name -> direction signal index]} {
    set bits [dict get $width_of $signal]
    set port_index [expr {$index / $bits}]
    set bit [expr {$index % $bits}]
    set edge [lindex $edges [expr {$port_index % 4}]]
    set kind [expr {$port_index < 4 ? "array" : "local"}]
    set prefix [expr {$direction eq "in" ? "xbar_${kind}_" : "xbar_${kind}_out_"}]
    set partner [expr {$bits == 1 ? "$prefix$signal" : "$prefix$signal\[$bit\]"}]
  } elseif {[regexp {^credit_(north|east|south|west)_(valid|stream)\[(\d+)\]$} $name -> edge signal index]} {
    set partner "credit_$signal\[$index\]"
  } else {
    lappend free $name
    continue
  }
  lassign [dict get $plan u_port_$edge] x y orientation
  lassign [port_pin $partner] along layer
  if {$orientation in {MY R180}} {
    set along [expr {$port_width - $along}]
  }
  set along [expr {$x + $along - $crossbar_x}]
  set side [expr {$edge in {north east} ? "top" : "bottom"}]
  if {$along < $corner_margin || $along > $width - $corner_margin} {
    lappend overflow [list $name $side $along]
  } else {
    lappend pins [list $name $side $along $layer]
  }
}

# pins beyond the corners enter the sides, continuing in the same sense round the corner
set left_pitch [pin_pitch M4 $pin_use_left_right]
foreach pin $overflow {
  lassign $pin name side along
  set beyond [expr {$along < $corner_margin ? $corner_margin - $along : $along - ($width - $corner_margin)}]
  set depth [expr {$corner_margin + $beyond * $left_pitch / $side_pitch}]
  set y [expr {$side eq "top" ? $height - $depth : $depth}]
  lappend pins [list $name [expr {$along < $corner_margin ? "left" : "right"}] $y M4]
}
puts "crossbar pins beyond its top and bottom sides: [llength $overflow]"

# the clock pin in the middle of the top side, in the channel between the port columns, where the port copies' clock
# pins also stand
lappend pins [list core_clk top [expr {[dict get $plan die] / 2 - $crossbar_x}] M5]
lappend free_placed core_clk

# configuration, reset and scan face the west region
set control_pins {}
foreach name [concat core_rst_n scan_en scan_mode cfg_valid cfg_write \
  [interleave cfg_address] [interleave cfg_wdata] cfg_ready cfg_error [interleave cfg_rdata] [interleave {scan_in scan_out}]] {
  if {$name in $free} {
    lappend control_pins $name
  }
}
foreach name $free {
  if {$name ni $control_pins && $name ni $free_placed} {
    error "crossbar port $name has no side"
  }
}
set start [expr {$height / 2 + [llength $control_pins] * $left_pitch / 2}]
foreach pin [spread $control_pins $start $left_pitch -1 M4] {
  lassign $pin name along layer
  lappend pins [list $name left $along $layer]
}
place_pin_list $pins
