source tests/target_figures.tcl
set level $::env(LEVEL)
set database $::env(DATABASE)
set targets [expr {[info exists ::env(TARGETS)] ? $::env(TARGETS) : "build/targets"}]
set partitions {mtr_port mtr_crossbar}
figure level $level
figure cells_database $database

set judged {slvt}
if {$level eq "dodger_mtr"} {
  lappend judged chip_slvt chip_hold_buffers
}
require_file $database $judged
read_db $database
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}
set block [ord::get_db_block]

# standard cells by threshold voltage, and the hold buffers by the names that the repair gives them
set cells 0
set cell_area 0.0
set hold_buffers 0
set hold_area 0.0
set flavors [dict create SL 0 L 0 R 0]
set unknown {}
set copies [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [cell_kind $inst]
  if {$kind eq "macro" && [$master getName] in $partitions} {
    dict incr copies [$master getName]
  }
  if {$kind ne "cell"} continue
  incr cells
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor]} {
    dict incr flavors $flavor
  } else {
    lappend unknown [$master getName]
  }
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_buffers
    set hold_area [expr {$hold_area + $area}]
  }
}

figure standard_cells $cells
figure slvt_cells [dict get $flavors SL]
figure lvt_cells [dict get $flavors L]
figure rvt_cells [dict get $flavors R]
figure cell_area_um2 [format %.3f $cell_area]
figure hold_buffers $hold_buffers
figure hold_area_um2 [format %.3f $hold_area]

if {$cells == 0 || [llength $unknown]} {
  foreach target $judged {
    verdict $target 0 "$cells standard cells, masters of no known threshold voltage: [lrange [lsort -unique $unknown] 0 3]"
  }
  finish
}
set slvt [expr {100.0 * [dict get $flavors SL] / $cells}]
figure slvt_pct [format %.2f $slvt]
limit slvt [expr {$slvt <= 28.0}] [format "%.2f%% of %d standard cells are SLVT (at most 28%%)" $slvt $cells]

# the hold-buffer budget holds over the whole design, all levels together, so a level's own share is a figure only
set hold [expr {100.0 * $hold_area / $cell_area}]
figure hold_buffers_pct [format %.2f $hold]
puts [format "hold buffers: %d, %.1f um2, %.2f%% of this level's %.1f um2 of standard cells" $hold_buffers $hold_area \
  $hold $cell_area]

# the whole chip, with each partition's own cells counted once for every copy
if {$level eq "dodger_mtr"} {
  set chip_cells $cells
  set chip_slvt [dict get $flavors SL]
  set chip_area $cell_area
  set chip_hold $hold_area
  set missing {}
  foreach partition $partitions {
    set path $targets/$partition.cells.txt
    set count [expr {[dict exists $copies $partition] ? [dict get $copies $partition] : 0}]
    figure copies_$partition $count
    if {![file exists $path]} {
      lappend missing $path
      continue
    }
    set own [read_figures $path]
    foreach name {standard_cells slvt_cells cell_area_um2 hold_area_um2} {
      if {![dict exists $own $name] || ![string is double -strict [dict get $own $name]]} {
        lappend missing "$name in $path"
      }
    }
    if {[llength $missing]} continue
    set chip_cells [expr {$chip_cells + $count * [dict get $own standard_cells]}]
    set chip_slvt [expr {$chip_slvt + $count * [dict get $own slvt_cells]}]
    set chip_area [expr {$chip_area + $count * [dict get $own cell_area_um2]}]
    set chip_hold [expr {$chip_hold + $count * [dict get $own hold_area_um2]}]
  }
  if {[llength $missing] || [dict size $copies] != [llength $partitions]} {
    verdict chip_slvt 0 "partition figures missing: $missing"
    verdict chip_hold_buffers 0 "partition figures missing: $missing"
    finish
  }
  figure chip_standard_cells $chip_cells
  figure chip_cell_area_um2 [format %.3f $chip_area]
  set slvt [expr {100.0 * $chip_slvt / $chip_cells}]
  set hold [expr {100.0 * $chip_hold / $chip_area}]
  figure chip_slvt_pct [format %.2f $slvt]
  figure chip_hold_buffers_pct [format %.2f $hold]
  limit chip_slvt [expr {$slvt <= 28.0}] [format "%.2f%% of %d standard cells of the chip are SLVT" $slvt $chip_cells]
  limit chip_hold_buffers [expr {$hold < 7.0}] \
    [format "hold buffers are %.2f%% of %.1f um2 of standard cells in the chip" $hold $chip_area]
}

finish
