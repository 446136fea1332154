# figures of a stage for the runs table, printed as lines that begin with the stage's name
proc stage_summary {stage} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set counts [dict create]
  set areas [dict create]
  foreach kind {macro fill tap hold clock register logic} {
    dict set counts $kind 0
    dict set areas $kind 0.0
  }
  set flavors [dict create L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set output_clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set output_clock 1
      }
    }
    if {[$master isBlock]} {
      set kind macro
    } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
      set kind fill
    } elseif {[string match TAPCELL* $name]} {
      set kind tap
    } elseif {[string match hold* [$inst getName]]} {
      set kind hold
    } elseif {$output_clock} {
      set kind clock
    } elseif {[$master isSequential]} {
      set kind register
    } else {
      set kind logic
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + [$master getWidth] * [$master getHeight] / 1e6}]
    if {$kind in {hold clock register logic} && [regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavor]} {
      dict incr flavors $flavor
    }
  }

  set cells 0
  set cell_area 0.0
  foreach kind {hold clock register logic} {
    incr cells [dict get $counts $kind]
    set cell_area [expr {$cell_area + [dict get $areas $kind]}]
  }
  set placed [expr {$cell_area + [dict get $areas tap] + [dict get $areas macro]}]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]

  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $stage \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  puts [format "%s: slew violations %d, capacitance violations %d, fanout violations %d" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  puts [format "%s: %d cells, %.1f um2 (registers %d, logic %d, clock %d, hold %d), utilization %.1f%%" $stage \
    $cells $cell_area [dict get $counts register] [dict get $counts logic] [dict get $counts clock] \
    [dict get $counts hold] [expr {100 * $placed / $core_area}]]
  puts [format "%s: hold buffers %.2f%% of cell area, SLVT %.2f%% of cells (LVT %.2f%%, RVT %.2f%%)" $stage \
    [expr {100 * [dict get $areas hold] / $cell_area}] [expr {100.0 * [dict get $flavors SL] / $cells}] \
    [expr {100.0 * [dict get $flavors L] / $cells}] [expr {100.0 * [dict get $flavors R] / $cells}]]
}
