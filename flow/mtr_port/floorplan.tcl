set utilization 0.63
set top_routing_layer M6

# SRAM block in the outer top corner: two rows of four macros, pins facing the inner side
set sram_channel 7.0
set sram_row_gap 2.16
set hold_whitespace 3.0
set hold_density 50

# outline: the die is square when two port rows, the crossbar row and the channels match two port columns
set flit_bits [llength [concat [bus_bits xbar_array_data] [bus_bits xbar_array_stream] [bus_bits xbar_array_last]]]
set crossbar [crossbar_height [expr {8 * $flit_bits}]]
set area [expr {($cell_area + $macro_area) / $utilization}]
set half [expr {($crossbar + $channel) / 2}]
set core_height [expr {round((-$half + sqrt($half * $half + 4 * $area)) / 2 / 0.27) * 0.27}]
set height [expr {$core_height + 2 * $core_margin}]
set width [expr {round(($core_height + $half) / 0.054) * 0.054 + 2 * $core_margin}]
puts [format "port outline: %.1f um2 at %.0f%%, crossbar row %.1f um, %.3f x %.3f um" \
  $area [expr {100 * $utilization}] $crossbar $width $height]
outline $width $height
make_level_tracks

# SRAMs by input (array on top, local below) and by bank from the outer side
set rams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![regexp {u_(array|local)\W.*banks\D*(\d+)} $name -> input bank]} {
    error "SRAM $name names no input and bank"
  }
  lappend rams [list $name $input $bank]
}
set master [[$block findInst [lindex $rams 0 0]] getMaster]
set ram_width [expr {[$master getWidth] / 1000.0}]
set ram_height [expr {[$master getHeight] / 1000.0}]
set sram_left [snap [expr {$core_margin + $row_halo}] 0.054 0 up]
set sram_top [expr {$height - $core_margin - $row_halo}]

# both rows start on a multiple of 2.16 um, so the macros' M4 pins lie on the M4 tracks
set row_pitch [snap [expr {$ram_height + $sram_row_gap}] 2.16 0 up]
set sram_bottom [snap [expr {$sram_top - $row_pitch - $ram_height}] 2.16 0 down]
puts [format "SRAM block: %.3f x %.3f um at %.3f %.3f" [expr {4 * ($ram_width + $sram_channel)}] \
  [expr {$row_pitch + $ram_height}] $sram_left $sram_bottom]
foreach ram $rams {
  lassign $ram name input bank
  # at an odd count of sites the M4 pins centre on M3 tracks; at an even count the router leaves about 900 spacing
  # faults at the pin edge
  set x [snap [expr {$sram_left + $bank * ($ram_width + $sram_channel)}] 0.108 0.054]
  set y [expr {$sram_bottom + ($input eq "array" ? $row_pitch : 0)}]
  place_macro -macro_name $name -location [list $x $y] -orientation MY -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM

  # whitespace beside the pin edge for the hold buffers of the SRAM inputs, clear of the row's end cap
  set box [$inst getBBox]
  set endcap [expr {[[$db findMaster TAPCELL_ASAP7_75t_R] getWidth] / 1000.0}]
  set edge [expr {ceil(([$box xMax] / 1000.0 + $row_halo + $endcap) / 0.054) * 0.054}]
  create_blockage -region [list $edge [expr {[$box yMin] / 1000.0}] [expr {$edge + $hold_whitespace}] \
    [expr {[$box yMax] / 1000.0}]] -max_density $hold_density

  # the rest of a channel between two banks carries their pins' wires only. the placer otherwise fills it with the
  # read stage's last flags, whose multiplexer then spans the SRAM block, and the channel mouths overflow
  if {$bank < 3} {
    set next [expr {$sram_left + ($bank + 1) * ($ram_width + $sram_channel) - $row_halo - $endcap}]
    create_blockage -region [list [expr {$edge + $hold_whitespace}] [expr {[$box yMin] / 1000.0}] $next \
      [expr {[$box yMax] / 1000.0}]] -soft
  }
}

# crossbar pins fill the bottom side from the inner corner, bit by bit across both inputs
set side_pitch [pin_pitch {M3 M5} $pin_use_top_bottom]
set crossbar_pins [concat \
  [interleave {xbar_array_valid xbar_array_out_valid xbar_array_last xbar_array_out_last xbar_array_retire xbar_array_out_credit}] \
  [interleave {xbar_local_valid xbar_local_out_valid xbar_local_last xbar_local_out_last xbar_local_retire xbar_local_out_credit}] \
  [interleave {xbar_array_stream xbar_array_out_stream xbar_array_out_credit_stream xbar_local_stream xbar_local_out_stream xbar_local_out_credit_stream}] \
  [interleave {xbar_array_mask xbar_local_mask}] \
  [interleave {credit_valid}] \
  [interleave {credit_stream}] \
  [interleave {xbar_array_data xbar_array_out_data xbar_local_data xbar_local_out_data}]]
set pins {}
foreach pin [spread $crossbar_pins [expr {$width - $corner_margin}] $side_pitch -1 {M5 M3}] {
  lassign $pin name along layer
  lappend pins [list $name bottom $along $layer]
}

# the clock pin in the middle of the inner side, facing the channel between the port columns, so that the top's clock
# trunk reaches all four copies from the die centre. at the crossbar corner its tree crowded the crossbar pins' escape.
set clock_inset [expr {$height / 2}]

# configuration, reset and scan at the outer end of the bottom side
set control_pins [concat core_rst_n scan_en scan_mode cfg_valid cfg_write \
  [interleave cfg_address] [interleave cfg_wdata] cfg_ready cfg_error [interleave cfg_rdata] [interleave {scan_in scan_out}]]
foreach pin [spread $control_pins $corner_margin $side_pitch 1 {M5 M3}] {
  lassign $pin name along layer
  lappend pins [list $name bottom $along $layer]
}
set bottom [place_pin_list $pins]

# array pins on the top side, above their partners on the bottom, so the feedthroughs run straight
set pins {}
foreach pin $bottom {
  lassign $pin name side along layer
  if {![regexp {^xbar_array_(.*)$} $name -> rest]} continue
  set partner ""
  if {[regexp {^out_(.*)$} $rest -> signal]} {
    set partner array_out_$signal
  } elseif {[regexp {^mask(\[\d+\])$} $rest -> bit]} {
    set partner array_in_credit_stream$bit
  } elseif {$rest eq "retire"} {
    set partner array_in_credit
  } else {
    set partner array_in_$rest
  }
  if {[$block findBTerm $partner] ne "NULL"} {
    lappend pins [list $partner top $along $layer]
  }
}
place_pin_list $pins 1

# local pins on the left side below the SRAM block, up its side where they need more room
set local_pins [concat \
  [interleave {local_in_valid local_out_valid local_in_last local_out_last local_in_credit local_out_credit}] \
  [interleave {local_in_stream local_out_stream local_in_credit_stream local_out_credit_stream}] \
  [interleave {local_in_data local_out_data}]]
set local_pitch [pin_pitch M4 $pin_use_left_right]
set start [expr {max($sram_bottom - $row_halo, $corner_margin + [llength $local_pins] * $local_pitch)}]
set pins {}
foreach pin [spread $local_pins $start $local_pitch -1 M4] {
  lassign $pin name along layer
  lappend pins [list $name left $along $layer]
}
place_pin_list $pins
place_pin_list [list [list core_clk right $clock_inset M4]]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a side: [lrange $unplaced 0 20]"
}
