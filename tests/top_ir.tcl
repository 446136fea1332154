source tests/target_figures.tcl
source flow/setup.tcl
set runs [expr {[info exists ::env(SIGNOFF_RUNS)] ? $::env(SIGNOFF_RUNS) : "$build/signoff"}]
set out [expr {[info exists ::env(TOP_IR_OUT)] ? $::env(TOP_IR_OUT) : "$build/top_ir"}]
set database $results/final.odb
set cell_power $runs/dodger_mtr/power/instances.tsv
figure level dodger_mtr
figure ir_top_database $database

# the top's budget, of the typical supply at which every level's sign-off power is taken
set budget_pct 2.0
set supply 0.7
set tile_length 10.8

require_file $database {ir_top_spread}
require_file $cell_power {ir_top_spread}
if {[file mtime $cell_power] < [file mtime $database]} {
  verdict ir_top_spread 0 "$cell_power is older than $database"
  finish
}

# partition power from its own sign-off run, else from the runs table
proc partition_power {partition} {
  set path $::runs/$partition/report.json
  if {[file exists $path]} {
    set layout $::build/$partition/final.def
    if {[file exists $layout] && [file mtime $path] < [file mtime $layout]} {
      error "$path is older than $layout"
    }
    set channel [open $path]
    set report [read $channel]
    close $channel
    if {[regexp {"figures": *\{[^{}]*"power_mw": *([-+0-9.eE]+)} $report -> power]
        && [string is double -strict $power] && $power > 0} {
      return [list $power $path]
    }
  }
  set table runs/signoff.csv
  set power ""
  if {[file exists $table]} {
    set channel [open $table]
    foreach line [split [read $channel] \n] {
      lassign [split $line ,] name quantity value
      if {$name eq $partition && $quantity eq "power_mw"} {
        set power $value
      }
    }
    close $channel
  }
  if {![string is double -strict $power] || $power <= 0} {
    error "no power of $partition in $path or $table"
  }
  return [list $power $table]
}

set partition_mw [dict create]
foreach partition $partitions {
  if {[catch {partition_power $partition} result]} {
    verdict ir_top_spread 0 $result
    finish
  }
  lassign $result power source
  dict set partition_mw $partition $power
  puts "$partition: [format %.3f $power] mW from $source"
}

read_db $database
read_constraints func
set_cut_resistance
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}
dict for {partition power} $partition_mw {
  figure ir_top_${partition}_mw [format %.3f $power]
}
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# the top's own cells at their sign-off power
set channel [open $cell_power]
gets $channel header
if {[lrange [split $header \t] 0 1] ne {instance cell} || [lindex [split $header \t] end] ne "total_w"} {
  verdict ir_top_spread 0 "$cell_power has no instance, cell and total_w columns"
  finish
}
set top_watts 0.0
set listed 0
set missing 0
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  set name [lindex $fields 0]
  set watts [lindex $fields end]
  if {[lindex $fields 1] in $partitions} continue
  if {![string is double -strict $watts]} {
    verdict ir_top_spread 0 "$cell_power gives no power for $name"
    finish
  }
  if {[$block findInst $name] eq "NULL"} {
    incr missing
    continue
  }
  set_pdnsim_inst_power -inst $name -power $watts
  set top_watts [expr {$top_watts + $watts}]
  incr listed
}
close $channel
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $partitions} {
    incr cells
  }
}
figure ir_top_cells_mw [format %.3f [expr {$top_watts * 1000}]]
puts "top cells: $listed of $cells listed, [format %.3f [expr {$top_watts * 1000}]] mW"
if {$missing || $listed != $cells} {
  verdict ir_top_spread 0 "$cell_power lists $missing cells that the layout lacks and [expr {$cells - $listed}] fewer\
    than it holds"
  finish
}

# pieces of a strap, cut on a grid from the core origin so that each holds one crossing of the top's M7 pairs. a piece
# under half a window at either end joins its neighbour.
proc strap_pieces {rect} {
  set core [$::block getCoreArea]
  set window [expr {round($::tile_length * $::dbu)}]
  set horizontal [expr {[$rect dx] >= [$rect dy]}]
  if {$horizontal} {
    lassign [list [$rect xMin] [$rect xMax] [$core xMin]] low high origin
  } else {
    lassign [list [$rect yMin] [$rect yMax] [$core yMin]] low high origin
  }
  set cuts {}
  set cut [expr {$origin + (($low - $origin) / $window + 1) * $window}]
  while {$cut < $high} {
    lappend cuts $cut
    incr cut $window
  }
  if {[llength $cuts] && [lindex $cuts 0] - $low < $window / 2} {
    set cuts [lrange $cuts 1 end]
  }
  if {[llength $cuts] && $high - [lindex $cuts end] < $window / 2} {
    set cuts [lrange $cuts 0 end-1]
  }
  set pieces {}
  set start $low
  foreach end [concat $cuts $high] {
    if {$horizontal} {
      lappend pieces [list $start [$rect yMin] $end [$rect yMax]]
    } else {
      lappend pieces [list [$rect xMin] $start [$rect xMax] $end]
    }
    set start $end
  }
  return $pieces
}

# the partitions' supply pin shapes, in pieces
set pieces [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  set partition [[$inst getMaster] getName]
  if {$partition ni $partitions} continue
  set transform [$inst getTransform]
  foreach net {VDD VSS} {
    set iterm [$inst findITerm $net]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
      verdict ir_top_spread 0 "[$inst getName] has no $net pin on net $net"
      finish
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        set rect [$box getBox]
        $transform apply $rect
        foreach piece [strap_pieces $rect] {
          lassign $piece x0 y0 x1 y1
          set master tile_${net}_[$layer getName]_[expr {$x1 - $x0}]_[expr {$y1 - $y0}]
          dict set masters $master [list $net [$layer getName] [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
          dict lappend pieces [list $inst $net] [list $master $x0 $y0]
        }
      }
    }
    if {![dict exists $pieces [list $inst $net]]} {
      verdict ir_top_spread 0 "[$inst getName] has no $net pin shapes"
      finish
    }
  }
}

# a tile is a block whose only pin is its piece of strap. odb in the router cannot make pins, so the tiles are read as
# a library.
file mkdir $out
set channel [open $out/tiles.lef w]
puts $channel "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
dict for {master shape} $masters {
  lassign $shape net layer width height
  set width [expr {$width / double($dbu)}]
  set height [expr {$height / double($dbu)}]
  puts $channel "MACRO $master\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $width BY $height ;"
  puts $channel "  PIN $net\n    DIRECTION INOUT ;\n    USE [expr {$net eq "VDD" ? "POWER" : "GROUND"}] ;"
  puts $channel "    PORT\n      LAYER $layer ;\n        RECT 0 0 $width $height ;\n    END\n  END $net\nEND $master\n"
}
puts $channel "END LIBRARY"
close $channel
read_lef -library $out/tiles.lef

# each partition draws its power through its tiles, with its own supply pins left open
set tile_count [dict create]
set total_watts $top_watts
dict for {key list} $pieces {
  lassign $key inst net
  set watts [expr {[dict get $partition_mw [[$inst getMaster] getName]] / 1000.0}]
  if {$net eq "VDD"} {
    set total_watts [expr {$total_watts + $watts}]
  }
  set share [expr {$watts / [llength $list]}]
  set index 0
  foreach piece $list {
    lassign $piece master x0 y0
    set tile [odb::dbInst_create $block [$db findMaster $master] [$inst getName]/tile_${net}_$index]
    $tile setOrient R0
    $tile setLocation $x0 $y0
    $tile setPlacementStatus FIRM
    [$tile findITerm $net] connect [$block findNet $net]
    set_pdnsim_inst_power -inst [$tile getName] -power $share
    incr index
  }
  [$inst findITerm $net] disconnect
  dict incr tile_count $net $index
  puts "[$inst getName] $net: $index tiles of [format %.4f [expr {$share * 1000}]] mW"
}

# bump sources as the top's sign-off takes them
set die [$block getDieArea]
if {[catch {exec python3 flow/bumps.py --die [expr {[$die xMax] / double($dbu)}]} bumps]} {
  verdict ir_top_spread 0 "flow/bumps.py failed: $bumps"
  finish
}
set sources [dict create]
foreach line [split $bumps \n] {
  if {[regexp {^sources\.(\S+) =} $line -> net]} {
    continue
  }
  if {[regexp {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $line -> layer x y]} {
    dict lappend sources $net [list $layer $x $y]
  }
}

# the sources' size is the width of the M9 strap under them
set source_size 1.6
foreach net {VDD VSS} {
  if {![dict exists $sources $net]} {
    verdict ir_top_spread 0 "flow/bumps.py gives no sources of $net"
    finish
  }
  set voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  set channel [open $out/$net.vsrc w]
  foreach source [dict get $sources $net] {
    lassign $source layer x y
    puts $channel "$x, $y, $source_size, $voltage"
  }
  close $channel
  figure ir_top_${net}_sources [llength [dict get $sources $net]]
  figure ir_top_${net}_tiles [dict get $tile_count $net]
}

# static solution of each net. a tile that the connectivity check finds floating fails the check, and so does one
# that the solution leaves out.
set worst_pct 0.0
set worst_net ""
foreach net {VDD VSS} {
  set voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  set_pdnsim_net_voltage -net $net -voltage $voltage
  file delete -force $out/$net.errors $out/$net.voltage.csv
  set start [clock seconds]
  utl::teeStringBegin
  set failed [catch {analyze_power_grid -net $net -vsrc $out/$net.vsrc -error_file $out/$net.errors \
    -voltage_file $out/$net.voltage.csv} message]
  set report [utl::teeStringEnd]
  if {$failed} {
    verdict ir_top_spread 0 "the analysis of $net stopped: $message"
    finish
  }
  figure ir_top_${net}_seconds [expr {[clock seconds] - $start}]

  # the solution must have taken every power that was set
  if {![regexp {Total power *: *([-+0-9.eE]+) W} $report -> solved_watts]} {
    verdict ir_top_spread 0 "the analysis of $net reported no total power"
    finish
  }
  if {abs($solved_watts - $total_watts) > 0.005 * $total_watts} {
    verdict ir_top_spread 0 [format "the analysis of %s took %.4f W, not the %.4f W that was set" $net $solved_watts \
      $total_watts]
    finish
  }
  if {[file exists $out/$net.errors] && [file size $out/$net.errors]} {
    verdict ir_top_spread 0 "$net is not connected everywhere, see $out/$net.errors"
    finish
  }
  if {![file exists $out/$net.voltage.csv]} {
    verdict ir_top_spread 0 "the analysis of $net wrote no voltages"
    finish
  }

  set channel [open $out/$net.voltage.csv]
  gets $channel
  set drop -1.0
  set solved_tiles 0
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] name pin layer x y volts
    if {![string is double -strict $volts]} {
      verdict ir_top_spread 0 "$out/$net.voltage.csv has no voltage in: $line"
      finish
    }
    if {[regexp {/tile_(VDD|VSS)_\d+$} $name]} {
      incr solved_tiles
    }
    set node_drop [expr {abs($voltage - $volts)}]
    if {$node_drop > $drop} {
      set drop $node_drop
      set node [format "%s (%.3f, %.3f)" $name $x $y]
    }
  }
  close $channel
  if {$solved_tiles != [dict get $tile_count $net]} {
    verdict ir_top_spread 0 "the analysis of $net solved $solved_tiles of [dict get $tile_count $net] tiles"
    finish
  }

  set drop_mv [expr {$drop * 1000}]
  set drop_pct [expr {100 * $drop / $supply}]
  figure ir_top_${net}_mv [format %.2f $drop_mv]
  figure ir_top_${net}_pct [format %.3f $drop_pct]
  figure ir_top_${net}_node $node
  puts [format "FIGURE ir_top_spread_%s: %.3f%% (%.2f mV) at %s" $net $drop_pct $drop_mv $node]
  if {$drop_pct > $worst_pct} {
    set worst_pct $drop_pct
    set worst_net $net
  }
}

limit ir_top_spread [expr {$worst_pct <= $budget_pct}] \
  [format "%.3f%% on %s, with each partition spread over its supply pins (at most %.1f%%)" $worst_pct $worst_net \
    $budget_pct]
finish
