source tests/target_figures.tcl
set database $::env(DATABASE)
figure level dodger_mtr
figure channels_database $database

require_file $database {channels}
read_db $database
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}
set block [ord::get_db_block]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {mtr_port mtr_crossbar}} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 5} {
  verdict channels 0 "[llength $partitions] partitions placed, 5 expected"
  finish
}

# two partitions face each other across a channel where their sides overlap and no third one lies between them
proc between {a b axis} {
  set first [$a getBBox]
  set second [$b getBBox]
  if {$axis eq "x"} {
    if {[$first xMax] > [$second xMin]} { return {} }
    set low [expr {max([$first yMin], [$second yMin])}]
    set high [expr {min([$first yMax], [$second yMax])}]
    set gap [list [$first xMax] $low [$second xMin] $high]
  } else {
    if {[$first yMax] > [$second yMin]} { return {} }
    set low [expr {max([$first xMin], [$second xMin])}]
    set high [expr {min([$first xMax], [$second xMax])}]
    set gap [list $low [$first yMax] $high [$second yMin]]
  }
  if {$low >= $high} { return {} }
  lassign $gap x0 y0 x1 y1
  foreach other $::partitions {
    if {$other eq $a || $other eq $b} continue
    set box [$other getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return {}
    }
  }
  return $gap
}

set widths {}
foreach a $partitions {
  foreach b $partitions {
    if {$a eq $b} continue
    foreach axis {x y} {
      set gap [between $a $b $axis]
      if {$gap eq {}} continue
      lassign $gap x0 y0 x1 y1
      set width [microns [expr {$axis eq "x" ? $x1 - $x0 : $y1 - $y0}]]
      set length [microns [expr {$axis eq "x" ? $y1 - $y0 : $x1 - $x0}]]
      figure channel_[$a getName]_[$b getName]_um [format %.3f $width]
      puts [format "  %s to %s: %.3f um wide over %.1f um" [$a getName] [$b getName] $width $length]
      lappend widths $width
    }
  }
}

if {[llength $widths] == 0} {
  verdict channels 0 "no two partitions face each other"
  finish
}
set widest [tcl::mathfunc::max {*}$widths]
set narrowest [tcl::mathfunc::min {*}$widths]
figure channels [llength $widths]
figure channel_widest_um [format %.3f $widest]
limit channels [expr {$widest <= 12.0 && $narrowest > 0}] \
  [format "%d channels, %.3f to %.3f um wide (at most 12 um)" [llength $widths] $narrowest $widest]

finish
