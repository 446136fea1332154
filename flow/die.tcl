# chip plan
set edge_band 25.0
set channel 12.0
set crossing_use 0.65
set pin_use_top_bottom 0.40
set pin_use_left_right 0.50
set die_pin_use 0.50
set corner_margin 2.0
set row_halo 1.08
set core_margin 0.54

# routing tracks: offset and pitch, the same at every level so that mirrored partitions stay on track
set tracks {
  M1 {0.009 0.036} M3 {0.012 0.036} M4 {0.012 0.048} M5 {0.012 0.048}
  M6 {0.016 0.064} M7 {0.016 0.064} M8 {0.116 0.080} M9 {0.116 0.080}
}

# pitch along a side for a share of the tracks of its layers
proc pin_pitch {layers use} {
  set per_um 0.0
  foreach layer $layers {
    set per_um [expr {$per_um + 1.0 / [lindex [dict get $::tracks $layer] 1]}]
  }
  return [expr {1.0 / ($use * $per_um)}]
}

# partition grid straps, also counted against the crossbar's M6 tracks
set strap_m5 {width 0.120 spacing 0.072 pitch 5.400 offset 1.350}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.400 offset 2.700}

# every router input's flit crosses the crossbar's vertical centre line on M4 and M6
proc crossbar_height {crossing} {
  set tech [[ord::get_db] getTech]
  set m4 [$tech findLayer M4]
  set m6 [$tech findLayer M6]
  set pitch4 [expr {[$m4 getPitch] / 1000.0}]
  set pitch6 [expr {[$m6 getPitch] / 1000.0}]
  set space6 [expr {[$m6 getSpacing] / 1000.0}]
  set strap [dict get $::strap_m6 width]
  set strap_share [expr {(2 * ($strap + $space6) + [dict get $::strap_m6 spacing]) / [dict get $::strap_m6 pitch]}]
  set tracks [expr {1.0 / $pitch4 + (1.0 - $strap_share) / $pitch6}]
  set height [expr {$crossing / ($::crossing_use * $tracks)}]
  puts [format "crossbar centre line: %d wires, %.1f tracks/um on M4 and M6 after straps (%.0f%% of M6), %.1f um at %.0f%%" \
    $crossing $tracks [expr {100 * $strap_share}] $height [expr {100 * $::crossing_use}]]
  return $height
}

# die, and partition corners and orientations, from the partition outlines
proc die_plan {port_width port_height crossbar_width crossbar_height} {
  set band $::edge_band
  set width [expr {2 * $port_width + $::channel + 2 * $band}]
  set height [expr {2 * $port_height + $crossbar_height + 2 * $::channel + 2 * $band}]
  set die [expr {ceil(max($width, $height) / 2.16) * 2.16}]

  # partition pins stay on the top's M3, M4 and M5 tracks in every orientation, and snapping never widens a channel
  set flipped_x [expr {0.024 - $port_width}]
  set flipped_y [expr {0.024 - $port_height}]
  set west [snap [expr {($die - $width) / 2 + $band}] 0.144 0]
  set east [snap [expr {$west + $port_width + $::channel}] 0.144 $flipped_x down]
  set south [snap [expr {($die - $height) / 2 + $band}] 0.048 $flipped_y]
  set middle [snap [expr {$south + $port_height + $::channel}] 0.048 0 down]
  set north [snap [expr {$middle + $crossbar_height + $::channel}] 0.048 0 down]
  set centre [snap [expr {($die - $crossbar_width) / 2}] 0.144 0]

  set plan [dict create die $die]
  dict set plan u_port_north [list $west $north R0]
  dict set plan u_port_east [list $east $north MY]
  dict set plan u_port_west [list $west $south MX]
  dict set plan u_port_south [list $east $south R180]
  dict set plan u_crossbar [list $centre $middle R0]
  return $plan
}

# a point of the lattice offset + k * step, in microns on the 1 nm grid
proc snap {value step offset {mode nearest}} {
  set step [expr {round($step * 1000)}]
  set offset [expr {round($offset * 1000) % $step}]
  set nm [expr {round($value * 1000)}]
  if {$mode eq "down"} {
    set k [expr {int(floor(double($nm - $offset) / $step))}]
  } elseif {$mode eq "up"} {
    set k [expr {int(ceil(double($nm - $offset) / $step))}]
  } else {
    set k [expr {round(double($nm - $offset) / $step)}]
  }
  return [expr {($offset + $k * $step) / 1000.0}]
}

# core rows stand a margin inside the outline, so the rails at the edge keep their vias
proc outline {width height} {
  set margin $::core_margin
  initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] -site asap7sc7p5t
}

proc make_level_tracks {} {
  dict for {layer track} $::tracks {
    lassign $track offset pitch
    make_tracks $layer -x_offset $offset -x_pitch $pitch -y_offset $offset -y_pitch $pitch
  }

  # M2 follows the 0.27 um rows: six signal tracks and the rail
  foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
  }
}
