set block [ord::get_db_block]
set longest_chain 800

# the tie cells and buffers that held a scan_out port low, once nothing reads them
proc remove_dangling {net} {
  if {[llength [$net getBTerms]]} return
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads} return
  odb::dbNet_destroy $net
  if {$driver eq ""} return
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach input $inputs {
    remove_dangling $input
  }
}

# clock source and active edge of a register, through buffers, inverters and clock gates
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted [string match SDFL* [[$inst getMaster] getName]]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] [expr {$inverted ? "fall" : "rise"}]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} break
    set cell [[$driver getInst] getMaster]
    set name [$cell getName]
    if {[regexp {^(INV|CKINV)} $name]} {
      set inverted [expr {!$inverted}]
    }
    set input [expr {[string match ICG* $name] ? "CLK" : "A"}]
    set next [[$driver getInst] findITerm $input]
    if {$next eq "NULL"} break
    set net [$next getNet]
  }
  error "no clock port found for [$inst getName]"
}

# chains: one per scan_in port that drives nothing yet
set scan_ins {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend scan_ins $index
  }
}
set scan_ins [lsort -integer $scan_ins]

# position along a Hilbert curve over a grid of cells, so that a run of the order stays in one compact patch
proc hilbert {x y} {
  set size 1024
  set index 0
  for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set right [expr {($x & $step) > 0}]
    set up [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# scan flops by clock domain and edge, in Hilbert order
set die [$block getDieArea]
set groups [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  set box [$inst getBBox]
  set x [expr {int(1023.0 * ([$box xMin] - [$die xMin]) / [$die dx])}]
  set y [expr {int(1023.0 * ([$box yMin] - [$die yMin]) / [$die dy])}]
  dict lappend groups [clock_of $inst] [list $inst [hilbert $x $y]]
}
set flops 0
dict for {key members} $groups {
  incr flops [llength $members]
}

# chains shared out by the size of each group, at least one each
set chains [dict create]
set left [llength $scan_ins]
dict for {key members} $groups {
  dict set chains $key 1
  incr left -1
}
if {$left < 0} {
  error "[dict size $groups] clock domains and edges need more than [llength $scan_ins] chains"
}
while {$left > 0} {
  set worst ""
  set longest 0
  dict for {key members} $groups {
    set length [expr {double([llength $members]) / [dict get $chains $key]}]
    if {$length > $longest} {
      set longest $length
      set worst $key
    }
  }
  dict incr chains $worst
  incr left -1
}

# stitch: QN of each flop into SI of the next; the chain's last QN takes the scan_out port off its tie
set scan_enable [[$block findBTerm scan_en] getNet]
set chain 0
dict for {key members} $groups {
  set members [lsort -integer -index 1 $members]
  set count [dict get $chains $key]
  set size [expr {int(ceil(double([llength $members]) / $count))}]
  for {set part 0} {$part < $count} {incr part} {
    set index [lindex $scan_ins $chain]
    set segment [lrange $members [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    set port_in [$block findBTerm "scan_in\[$index\]"]
    set previous [$port_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$index"]
      $port_in connect $previous
    }
    foreach member $segment {
      set inst [lindex $member 0]
      [$inst findITerm SI] connect $previous
      [$inst findITerm SE] connect $scan_enable
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
        $output connect $previous
      }
    }

    set port_out [$block findBTerm "scan_out\[$index\]"]
    set tie [$port_out getNet]
    $port_out disconnect
    if {$tie ne "NULL"} {
      remove_dangling $tie
    }
    $port_out connect $previous
    puts [format "scan chain %3d: %4d flops, %s %s" $index [llength $segment] {*}$key]
    if {[llength $segment] > $longest_chain} {
      puts "warning: scan chain $index is longer than $longest_chain flops"
    }
    incr chain
  }
}
puts "stitched $flops scan flops into $chain chains"
