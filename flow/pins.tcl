# pins are given as {name side position layer}, with the position along the side in microns
proc place_pin_list {pins {gap 2}} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [expr {[$die xMax] / 1000.0}]
  set height [expr {[$die yMax] / 1000.0}]

  set groups [dict create]
  foreach pin $pins {
    lassign $pin name side position layer
    dict lappend groups "$side $layer" [list $position $name]
  }

  # same-layer pins of a side keep at least gap tracks between them, pushed along in the order asked for
  set placed {}
  dict for {key members} $groups {
    lassign $key side layer
    lassign [dict get $::tracks $layer] offset pitch
    set last -1000000
    foreach member [lsort -real -index 0 $members] {
      lassign $member position name
      set track [expr {max(round(($position - $offset) / $pitch), $last + $gap)}]
      set last $track
      set along [expr {$offset + $track * $pitch}]
      switch $side {
        bottom { set location [list $along 0] }
        top { set location [list $along $height] }
        left { set location [list 0 $along] }
        right { set location [list $width $along] }
      }
      place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
      lappend placed [list $name $side $along $layer]
    }
  }
  return $placed
}

# bits of several buses interleaved bit by bit, as they exist in the netlist
proc interleave {buses} {
  set block [ord::get_db_block]
  set names {}
  set widest 0
  foreach bus $buses {
    set widest [expr {max($widest, [llength [bus_bits $bus]])}]
  }
  for {set bit 0} {$bit < $widest} {incr bit} {
    foreach bus $buses {
      if {[$block findBTerm "$bus\[$bit\]"] ne "NULL"} {
        lappend names "$bus\[$bit\]"
      } elseif {$bit == 0 && [$block findBTerm $bus] ne "NULL"} {
        lappend names $bus
      }
    }
  }
  return $names
}

proc bus_bits {bus} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $bus || [string match "$bus\\\[*\\\]" $name]} {
      lappend bits $name
    }
  }
  return $bits
}

# positions at a fixed pitch from a starting point, in the direction given (1 or -1)
proc spread {names start pitch direction layers} {
  set pins {}
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    lappend pins [list $name [expr {$start + $direction * $index * $pitch}] $layer]
    incr index
  }
  return $pins
}
